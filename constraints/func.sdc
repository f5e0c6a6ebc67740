set syrma_mode func
source constraints/syrma_dpd.sdc
