# expect: a constraint names nothing
s/u_dpd\/adc_rst_n/u_dpd\/adc_reset_n/
