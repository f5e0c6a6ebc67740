Synchronizer first stage, clock-to-output delay against the data-to-clock offset
* scripts/mtbf_window.py fills the marked fields and moves the data edge through vdata for each offset

.lib @MODELS@ @SECTION@
.include @CELLS@
.temp @TEMPERATURE@
.param supply=@SUPPLY@ clock_ramp=@CLOCK_RAMP@ data_ramp=@DATA_RAMP@ capture=@CAPTURE@

vpwr vpwr 0 {supply}
vgnd vgnd 0 0

* clock: the edge at 0.5 ns takes the old value, the edge at capture (50% point) takes the new one
vclock clock 0 pwl(0 0 {0.5n-clock_ramp/2} 0 {0.5n+clock_ramp/2} {supply}
+ {1.5n-clock_ramp/2} {supply} {1.5n+clock_ramp/2} 0
+ {capture-clock_ramp/2} 0 {capture+clock_ramp/2} {supply})

* data: the old value until the offset under test
vdata data 0 pwl(0 @OLD@ {capture-1n-data_ramp/2} @OLD@ {capture-1n+data_ramp/2} @NEW@)

* the cell as placed: scan mux deselected, reset inactive, second stage and wire as one load
xstage @PORTS@ @CELL@
cload q 0 @LOAD@

.options reltol=1e-5
.end
