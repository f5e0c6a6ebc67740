set syrma_mode shift
source constraints/syrma_dpd.sdc
