# expect: MISS: input shot_in\[0\] reaches [0-9]+ gates and has no ANTENNAGATEAREA
/^  PIN shot_in\[0\]$/,/^  END shot_in\[0\]$/ { /ANTENNAGATEAREA/d }
