s/\.SI(scan_in\[0\])/.SI(scan_in_swap)/
s/\.SI(scan_in\[1\])/.SI(scan_in[0])/
s/\.SI(scan_in_swap)/.SI(scan_in[1])/
