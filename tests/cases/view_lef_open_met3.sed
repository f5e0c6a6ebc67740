# expect: MISS: no obstruction on met3
/^  OBS$/,/^  END$/ s/^    LAYER met3 ;$/    LAYER met5 ;/
