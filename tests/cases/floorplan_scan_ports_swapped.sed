s/^\( *- scan_in\[5\] + NET \)scan_in\[5\] /\1scan_in[6] /
t
s/^\( *- scan_in\[6\] + NET \)scan_in\[6\] /\1scan_in[5] /
t
/^ *- scan_in\[[56]\] ( PIN/ {
    s/( PIN scan_in\[5\] )/( PIN scan_in[x] )/
    s/( PIN scan_in\[6\] )/( PIN scan_in[5] )/
    s/( PIN scan_in\[x\] )/( PIN scan_in[6] )/
}
