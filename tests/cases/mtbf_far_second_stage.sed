# expect: MISS: u_fifo0/u_write_pointer_sync bit 1 stages stand [0-9.]+ um apart, over 100 um
s|^\( *- u_fifo0\\/u_write_pointer_sync\\/stage2_q\\\[1\\\]\$_DFF_P_ .*PLACED (\) [0-9]* [0-9]* |\1 1474300 725760 |
