s/\.X(scan_out_2)/.X(scan_out_x)/
s/\.X(scan_out_3)/.X(scan_out_2)/
s/\.X(scan_out_x)/.X(scan_out_3)/
