# expect: chip trial: FAIL block pins not reached \(1\): step_valid
/^  PIN step_valid$/,/^  END step_valid$/ {
    /^ *RECT /h
}
/^  OBS$/,/^  END$/ {
    /^    LAYER met2 ;$/G
}
