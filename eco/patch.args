--reset 'u_csr.g_register\[20\].g_bit\[[01]\].*=1'
--reset 'u_csr.g_register\[20\].g_bit\[[2-7]\].*=0'
--skip-port 'scan_out.*'
--patterns 24576
--rare 128
--seed 1
