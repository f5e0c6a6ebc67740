# expect: MISS: pin step_valid: 1 layout shapes missing
/^  PIN step_valid$/,/^  END step_valid$/ s/^\(        RECT  *\)[0-9.]* /\170 /
