# expect: MISS: port dac2_frame is no pin of the model
/^    pin("dac2_frame") {$/,/^    }$/d
