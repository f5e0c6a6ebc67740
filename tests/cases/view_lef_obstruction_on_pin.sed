# expect: MISS: an obstruction on met2 .* stands within spacing of pin step_valid
/^  PIN step_valid$/,/^  END step_valid$/ {
    /^ *RECT /h
}
/^  OBS$/,/^  END$/ {
    /^    LAYER met2 ;$/G
}
