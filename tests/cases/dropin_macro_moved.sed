# Moves the SRAM of port 0 one site to the east.
s/^\(    - g_ingress\\\[0\\\]\.u_ingress\.u_fifo\.u_ram fakeregfile_64x64 + FIXED ( \)14914 /\114968 /
