# expect: MISS: vssd1 pins are on met5
/^  PIN vssd1$/,/^  END vssd1$/ s/^      LAYER met4 ;$/      LAYER met5 ;/
