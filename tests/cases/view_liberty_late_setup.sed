# expect: MISS: step_valid (setup|hold) slack
/^    pin("step_valid") {$/,/^    }$/ s/values("[-0-9.]*,/values("3.0,/
