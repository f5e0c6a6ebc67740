DESIGN := syrma_dpd
BUILD  := build/flow
DB     := $(BUILD)/db
REPORT := $(BUILD)/reports
LOG    := $(BUILD)/logs
KEYS   := $(BUILD)/keys

RTL       ?= $(sort $(wildcard rtl/*.sv))
SDC_FILES := constraints/syrma_dpd.sdc constraints/func.sdc constraints/shift.sdc
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

include tools/tools.mk

# kit
export PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A/libs.ref
export LIB_SLOW := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_FAST := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export LIB_SRAM := $(KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
export TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
export CELL_LEF := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
export SRAM_LEF := $(KIT)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
SRAM_GDS := $(KIT)/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
PYTHON ?= python3

# run-time macro and cell views
export SRAM_LIB_RUN := $(BUILD)/kit/sram_typical.lib
export SRAM_LEF_RUN := $(BUILD)/kit/sram.lef
export CELL_LEF_RUN := $(BUILD)/kit/cells.lef

export FLOW_BUILD := $(BUILD)
# placement density of a neighbouring layout, empty for the flow's own
export FLOW_PLACEMENT_DENSITY ?=
export FLOW_DESIGN := $(DESIGN)

# stage keys: a stage is redone when the content of its own inputs changes
hash = $(shell cat $(1) /dev/null | sha256sum | cut -c1-16)
SYNTH_KEY     := $(call hash,$(RTL) $(wildcard rtl/*.svh) tools/synth.tcl $(SDC_FILES))
KIT_KEY       := $(call hash,$(LIB_SRAM) $(SRAM_LEF) $(SRAM_GDS) $(CELL_LEF) Makefile scripts/sram_ring_access.py)
FLOORPLAN_KEY := $(call hash,flow/settings.tcl flow/common.tcl flow/floorplan.tcl flow/power.tcl $(SDC_FILES))
SCAN_KEY      := $(call hash,flow/settings.tcl flow/common.tcl flow/scan.tcl)
STITCH_KEY    := $(call hash,flow/settings.tcl flow/common.tcl flow/scan_stitch.tcl)
PLACE_KEY     := $(call hash,flow/settings.tcl flow/common.tcl flow/place.tcl $(SDC_FILES))$(FLOW_PLACEMENT_DENSITY)
EQUIV_KEY     := $(call hash,tools/equiv.yaml)

.PHONY: all synth floorplan place equiv equiv-synth early check-floorplan check-floorplan-cases scan-shift scan-shift-cases \
    sram-lef-cases tool-versions clean FORCE
.DELETE_ON_ERROR:

all: place

$(KEYS)/%.key: FORCE
	@mkdir -p $(@D)
	@echo '$($(shell echo $* | tr a-z A-Z)_KEY)' | cmp -s - $@ || echo '$($(shell echo $* | tr a-z A-Z)_KEY)' > $@

# macro views
# The Liberty copy replaces the 0.04 ns slew limit on address and mask pins by 0.075 ns for the layout
# stages alone, whose repairs stop at a pin they may not touch (RSZ-0090). The inverter pairs at the pins
# hold the kit's 0.04 ns, which sign-off reads from the kit's own view and the stages report.
# The LEF copy gives every input pin a gate area, so that antenna repair sees the macro's inputs. It also
# opens the met4 obstruction between each supply ring strip and the macro's top and bottom edges, where the
# GDS holds no met4, so that the block's straps can land on the strips.
SRAM_PIN_SLEW := 0.075

$(SRAM_LIB_RUN): $(KEYS)/kit.key
	@mkdir -p $(@D)
	sed -e 's/max_transition *: *0\.04 *;/max_transition : $(SRAM_PIN_SLEW) ;/' $(LIB_SRAM) > $@

# The kit's cell LEF gives the diode's DIODE pin a gate area as large as its diffusion area. Antenna checks
# and repair then count every diode as a gate, which cuts a net's ratio by up to three times, while sign-off
# reads the diode as diffusion alone. The layout takes a copy without that gate area.
$(CELL_LEF_RUN): $(KEYS)/kit.key
	@mkdir -p $(@D)
	awk '/^MACRO sky130_fd_sc_hd__diode_2$$/ { diode = 1 } /^END sky130_fd_sc_hd__diode_2$$/ { diode = 0 } \
	    !(diode && /ANTENNAGATEAREA/)' $(CELL_LEF) > $@
	@grep -q 'MACRO sky130_fd_sc_hd__diode_2' $@ && ! cmp -s $@ $(CELL_LEF) || { echo "no diode gate area in $(CELL_LEF)"; rm -f $@; exit 1; }

$(SRAM_LEF_RUN): $(KEYS)/kit.key
	@mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $(SRAM_LEF) > $@.antenna
	$(PYTHON) scripts/sram_ring_access.py $@.antenna $(SRAM_GDS) $@
	rm -f $@.antenna

# synthesis
synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/$(DESIGN).v: $(KEYS)/synth.key
	@test -n "$(RTL)" || { echo "no RTL in rtl/"; exit 1; }
	@mkdir -p $(LOG)
	rm -rf $(BUILD)/synth/stages
	$(SYNTH_RUN) $(BUILD)/synth constraints/func.sdc $(RTL) > $(LOG)/synth.log 2>&1 || { tail -20 $(LOG)/synth.log; exit 1; }
	@grep -h '^cells\|^registers\|^area' $(BUILD)/synth/results.rpt

# layout stages
floorplan: $(DB)/1_floorplan.odb

# A stage fails on its own checks, and on any constraint that names nothing.
define run_stage
	@mkdir -p $(DB) $(REPORT) $(LOG)
	$(PNR_RUN) flow/$(1).tcl > $(LOG)/$(2).log 2>&1 || { tail -30 $(LOG)/$(2).log; exit 1; }
	@! grep -E '$(PNR_SDC_MISSES)' $(LOG)/$(2).log || { echo "$(2): a constraint names nothing"; rm -f $@; exit 1; }
endef

$(DB)/1_floorplan.odb: $(KEYS)/floorplan.key $(BUILD)/synth/$(DESIGN).v $(SRAM_LIB_RUN) $(SRAM_LEF_RUN) $(CELL_LEF_RUN)
	$(call run_stage,floorplan,1_floorplan)
	@cat $(REPORT)/1_floorplan.rpt $(REPORT)/1_floorplan_supply.rpt

$(DB)/2_scan.odb: $(KEYS)/scan.key $(DB)/1_floorplan.odb
	$(call run_stage,scan,2_scan)

place: $(DB)/3_place.odb

$(DB)/2_stitch.odb: $(KEYS)/stitch.key $(DB)/2_scan.odb
	$(call run_stage,scan_stitch,2_stitch)
	@cat $(REPORT)/2_stitch.rpt

$(DB)/3_place.odb: $(KEYS)/place.key $(DB)/2_stitch.odb
	$(call run_stage,place,3_place)
	@cat $(REPORT)/3_place_summary.rpt

# equivalence of the placed netlist with the RTL
EQUIV_DIR = $(realpath $(BUILD))/equiv

equiv: $(BUILD)/equiv/pass

$(BUILD)/equiv/pass: $(KEYS)/equiv.key $(DB)/3_place.odb
	rm -rf $(BUILD)/equiv && mkdir -p $(BUILD)/equiv/in
	$(SYNTH_REF) --lib $(LIB_SLOW) --lib $(LIB_SRAM) -o $(BUILD)/equiv/in/ref.v $(RTL) > $(LOG)/equiv_ref.log 2>&1
	cp $(DB)/3_place_equiv.v $(BUILD)/equiv/in/netlist.v
	cp -r $(BUILD)/synth/stages $(BUILD)/equiv/in/stages
	sed -e 's|@LIB_SLOW@|$(LIB_SLOW)|; s|@LIB_SRAM@|$(LIB_SRAM)|' tools/equiv.yaml > $(BUILD)/equiv/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml > $(realpath $(LOG))/equiv.log 2>&1 || { tail -20 $(realpath $(LOG))/equiv.log; exit 1; }
	@tail -3 $(LOG)/equiv.log
	touch $@

# equivalence of the synthesized netlist with the RTL at every output and SRAM pin. Sign-off's equiv
# check proves the final netlist against the synthesized one register by register, so the two carry the
# proof from the RTL to the final netlist.
EQUIV_SYNTH_DIR = $(realpath $(BUILD))/equiv_synth

equiv-synth: $(BUILD)/equiv_synth/pass

$(BUILD)/equiv_synth/pass: $(KEYS)/equiv.key $(BUILD)/synth/$(DESIGN).v
	rm -rf $(BUILD)/equiv_synth && mkdir -p $(BUILD)/equiv_synth/in $(LOG)
	$(SYNTH_REF_WHOLE) --lib $(LIB_SLOW) --lib $(LIB_SRAM) -o $(BUILD)/equiv_synth/in/ref.v $(RTL) \
	    > $(LOG)/equiv_synth_ref.log 2>&1
	cp $(BUILD)/synth/$(DESIGN).v $(BUILD)/equiv_synth/in/netlist.v
	cp -r $(BUILD)/synth/stages $(BUILD)/equiv_synth/in/stages
	sed -e 's|@LIB_SLOW@|$(LIB_SLOW)|; s|@LIB_SRAM@|$(LIB_SRAM)|' tools/equiv.yaml > $(BUILD)/equiv_synth/job.yaml
	cd $(EQUIV_SYNTH_DIR) && $(EQUIV_RUN) job.yaml > $(realpath $(LOG))/equiv_synth.log 2>&1 || \
	    { tail -20 $(realpath $(LOG))/equiv_synth.log; exit 1; }
	@tail -3 $(LOG)/equiv_synth.log
	touch $@

# early sign-off on the placed layout
early: $(DB)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(DB)/3_place.def --out $(BUILD)/early

# floorplan and scan targets held on the placed layout
CHECK_DEF ?= $(DB)/3_place.def
CHECK_NETLIST ?= $(BUILD)/synth/$(DESIGN).v

check-floorplan: $(DB)/3_place.odb
	CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(CHECK_NETLIST) $(PNR_RUN) scripts/check_floorplan.tcl > $(LOG)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(MISS|utilization|scan chains|scan enable|FLOORPLAN)' $(LOG)/check_floorplan.log; exit $$status

# each case spoils a copy of the placed DEF, or of the synthesized netlist where its name says so, and the
# check must fail on it
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*.sed)

check-floorplan-cases: $(DB)/3_place.odb
	@mkdir -p $(BUILD)/cases
	@for case in $(FLOORPLAN_CASES); do \
	    case $$case in \
	        */floorplan_netlist_*) original=$(CHECK_NETLIST); spoiled=$(BUILD)/cases/$$(basename $$case .sed).v; \
	            spoil="CHECK_NETLIST=$$spoiled" ;; \
	        *) original=$(DB)/3_place.def; spoiled=$(BUILD)/cases/$$(basename $$case .sed).def; spoil="CHECK_DEF=$$spoiled" ;; \
	    esac; \
	    sed -f $$case $$original > $$spoiled; \
	    cmp -s $$spoiled $$original && { echo "$$case changes nothing"; exit 1; }; \
	    if $(MAKE) --no-print-directory check-floorplan $$spoil; then echo "$$case: check passed"; exit 1; fi; \
	    echo "$$case: check failed as it must"; \
	done

# scan shift through every chain of the placed netlist, from a random start state
scan-shift: $(DB)/3_place.odb
	SCAN_SIM_COMPILE='$(SCAN_SIM_COMPILE)' tclsh scripts/scan_shift.tcl $(DB)/3_place.v $(REPORT)/2_stitch.rpt \
	    $(BUILD)/scan_shift

# each case breaks a copy of the placed netlist, and the shift must fail on it
SCAN_SHIFT_CASES := $(wildcard tests/cases/scan_shift_*.sed)

scan-shift-cases: $(DB)/3_place.odb
	@mkdir -p $(BUILD)/cases
	@for case in $(SCAN_SHIFT_CASES); do \
	    name=$$(basename $$case .sed); \
	    sed -f $$case $(DB)/3_place.v > $(BUILD)/cases/$$name.v; \
	    cmp -s $(BUILD)/cases/$$name.v $(DB)/3_place.v && { echo "$$case changes nothing"; exit 1; }; \
	    if SCAN_SIM_COMPILE='$(SCAN_SIM_COMPILE)' tclsh scripts/scan_shift.tcl $(BUILD)/cases/$$name.v \
	        $(REPORT)/2_stitch.rpt $(BUILD)/cases/$$name; then echo "$$case: shift passed"; exit 1; fi; \
	    echo "$$case: shift failed as it must"; \
	done

# each case spoils a copy of the kit's SRAM LEF, and opening its rings must fail on it
SRAM_LEF_CASES := $(wildcard tests/cases/sram_lef_*.sed)

sram-lef-cases:
	@mkdir -p $(BUILD)/cases
	@for case in $(SRAM_LEF_CASES); do \
	    name=$$(basename $$case .sed); \
	    sed -f $$case $(SRAM_LEF) > $(BUILD)/cases/$$name.lef; \
	    cmp -s $(BUILD)/cases/$$name.lef $(SRAM_LEF) && { echo "$$case changes nothing"; exit 1; }; \
	    if $(PYTHON) scripts/sram_ring_access.py $(BUILD)/cases/$$name.lef $(SRAM_GDS) $(BUILD)/cases/$$name.out.lef; \
	    then echo "$$case: openings accepted"; exit 1; fi; \
	    echo "$$case: openings refused as they must be"; \
	done

tool-versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

# clock trees, routing and the final layout
CTS_KEY          := $(call hash,flow/settings.tcl flow/common.tcl flow/corners.tcl flow/cts.tcl $(SDC_FILES))
GLOBAL_ROUTE_KEY := $(call hash,flow/settings.tcl flow/common.tcl flow/corners.tcl flow/global_route.tcl $(SDC_FILES))
ROUTE_KEY        := $(call hash,flow/settings.tcl flow/common.tcl flow/corners.tcl flow/route.tcl $(SDC_FILES))
ECO_KEY          := $(call hash,flow/settings.tcl flow/common.tcl flow/corners.tcl flow/eco.tcl $(SDC_FILES))
CROSSTALK_REPAIR_KEY := $(call hash,flow/settings.tcl flow/common.tcl flow/corners.tcl flow/crosstalk_repair.tcl \
    scripts/crosstalk_timing.tcl scripts/crosstalk_windows.py $(SDC_FILES))
FINISH_KEY       := $(call hash,flow/settings.tcl flow/common.tcl flow/corners.tcl flow/finish.tcl $(SDC_FILES))
GDS_KEY          := $(call hash,flow/stream_gds.py)

SRAM_GDS  ?= $(KIT)/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
CELL_GDS  := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
GDS       := $(DB)/$(DESIGN).gds
IMAGE_RUN  = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit flow/image.tcl

.PHONY: cts global_route route eco crosstalk-repair finish gds images

cts: $(DB)/4_cts.odb

$(DB)/4_cts.odb: $(KEYS)/cts.key $(DB)/3_place.odb
	$(call run_stage,cts,4_cts)
	@cat $(REPORT)/4_cts_summary.rpt

global_route: $(DB)/5_global_route.odb

$(DB)/5_global_route.odb: $(KEYS)/global_route.key $(DB)/4_cts.odb
	$(call run_stage,global_route,5_global_route)
	@cat $(REPORT)/5_global_route_summary.rpt

route: $(DB)/6_route.odb

$(DB)/6_route.odb: $(KEYS)/route.key $(DB)/5_global_route.odb
	$(call run_stage,route,6_route)
	@cat $(REPORT)/6_route_checks.rpt

# the last setup, hold, slew and SRAM pin feed repairs on the routed layout, rerouting what they change
eco: $(DB)/7_eco.odb

$(DB)/7_eco.odb: $(KEYS)/eco.key $(DB)/6_route.odb
	$(call run_stage,eco,7_eco)
	@cat $(REPORT)/7_eco.rpt

# repairs of the setup and hold checks that fail under switching windows, on the routed layout, in
# rounds with the window analysis of the project's crosstalk check in the loop
crosstalk-repair: $(DB)/7_crosstalk.odb

$(DB)/7_crosstalk.odb: export XTALK_PNR_RUN = $(PNR_RUN)
$(DB)/7_crosstalk.odb: export XTALK_PYTHON = $(PYTHON)
$(DB)/7_crosstalk.odb: $(KEYS)/crosstalk_repair.key $(DB)/7_eco.odb
	$(call run_stage,crosstalk_repair,7_crosstalk)
	@cat $(REPORT)/7_crosstalk.rpt

finish: $(DB)/7_final.odb gds images

$(DB)/7_final.odb: $(KEYS)/finish.key $(DB)/7_crosstalk.odb
	$(call run_stage,finish,7_final)
	@cat $(REPORT)/7_final_summary.rpt

# The GDS takes the kit's cell and macro layouts in place of their LEF views. LEF paths are absolute,
# since the reader takes relative ones from the DEF's folder.
gds: $(GDS)

$(GDS): $(KEYS)/gds.key $(DB)/7_final.odb
	$(PYTHON) flow/stream_gds.py --def $(DB)/7_final.def --top $(DESIGN) --map $(LAYER_MAP) \
	    --lef $(abspath $(TECH_LEF)) --lef $(abspath $(CELL_LEF_RUN)) --lef $(abspath $(SRAM_LEF_RUN)) \
	    --gds $(CELL_GDS) --gds $(SRAM_GDS) --out $@ > $(LOG)/gds.log 2>&1 || { tail -5 $(LOG)/gds.log; exit 1; }
	@tail -1 $(LOG)/gds.log

images: $(REPORT)/3_place.png $(REPORT)/7_final.png $(REPORT)/layout.png

$(REPORT)/%.png: $(DB)/%.odb flow/image.tcl
	IMAGE_DEF=$(DB)/$*.def IMAGE_PNG=$@ $(IMAGE_RUN) > $(LOG)/image_$*.log 2>&1 || { tail -5 $(LOG)/image_$*.log; exit 1; }

# the README's picture of the routed layout, narrow enough to stay under 300 KB
$(REPORT)/layout.png: $(DB)/7_final.odb flow/image.tcl
	IMAGE_WIDTH=720 IMAGE_DEF=$(DB)/7_final.def IMAGE_PNG=$@ $(IMAGE_RUN) > $(LOG)/image_layout.log 2>&1 || \
	    { tail -5 $(LOG)/image_layout.log; exit 1; }

# clock and reset checks, on the routed layout unless CHECK_DB names another
CHECKS          ?= build/clock_checks
CHECK_DB        ?= $(DB)/7_final.def
CHECK_MODES     ?= constraints/func.sdc constraints/shift.sdc
RESET_X_OPTIONS ?=

.PHONY: checks check-pin-plan check-clock-trees check-dac-skew check-clock-slew check-reset-x checks-cases

checks:
	@status=0; for target in check-pin-plan check-clock-trees check-dac-skew check-clock-slew check-reset-x; do \
	    $(MAKE) --no-print-directory $$target CHECK_DB=$(CHECK_DB) || status=1; \
	done; exit $$status

# one layout session: script, log, then the session's own variables; it passes only on its pass line
define clock_session
	CHECK_DB=$(CHECK_DB) $(3) $(PNR_RUN) scripts/$(1).tcl > $(2) 2>&1; result=$$?; \
	    grep -vE '$(PNR_NOISE)' $(2); [ $$result -eq 0 ] && grep -qE '^[a-z_]+: pass$$' $(2)
endef

# the order of the ports along the outline
check-pin-plan:
	@mkdir -p $(CHECKS)
	@$(call clock_session,check_pin_plan,$(CHECKS)/pin_plan.log,)

check-clock-trees:
	@mkdir -p $(CHECKS)
	@$(call clock_session,check_clock_trees,$(CHECKS)/clock_trees.log,CHECK_SDC=constraints/func.sdc CHECK_CORNER=slow)

# The table holds both corners, each timed in a session of its own. LAYOUT_RUN, where given, names the
# run that made the layout in the table's first line.
LAYOUT_RUN ?=

check-dac-skew:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/dac_skew*.csv $(CHECKS)/dac_skew.txt
	@status=0; for corner in slow fast; do \
	    $(call clock_session,check_dac_skew,$(CHECKS)/dac_skew_$$corner.log,CHECK_SDC=constraints/func.sdc \
	        CHECK_CORNER=$$corner CHECK_TABLE=$(CHECKS)/dac_skew_$$corner.csv) || status=1; \
	done; \
	{ echo "# generated by make check-dac-skew (scripts/check_dac_skew.tcl) on $(CHECK_DB)$(if $(LAYOUT_RUN), of run $(LAYOUT_RUN))"; \
	    grep -h '^# ' $(CHECKS)/dac_skew_slow.log; \
	    grep -hE '^(clock-to-port|worst pair|  )' $(CHECKS)/dac_skew_slow.log $(CHECKS)/dac_skew_fast.log; \
	} > $(CHECKS)/dac_skew.txt; \
	cat $(CHECKS)/dac_skew_slow.csv > $(CHECKS)/dac_skew.csv && \
	    tail -n +2 $(CHECKS)/dac_skew_fast.csv >> $(CHECKS)/dac_skew.csv || status=1; \
	exit $$status

# clock-path slew at every corner in every mode
LIB_TYPICAL := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

check-clock-slew:
	@mkdir -p $(CHECKS)
	@status=0; for sdc in $(CHECK_MODES); do for corner in slow typical fast; do \
	    $(call clock_session,check_clock_slew,$(CHECKS)/clock_slew_$$(basename $$sdc .sdc)_$$corner.log,\
	        CHECK_SDC=$$sdc CHECK_CORNER=$$corner CHECK_LIB_TYPICAL=$(LIB_TYPICAL)) || status=1; \
	done; done; exit $$status

check-reset-x:
	@mkdir -p $(CHECKS)
	@RESET_SIM_RUN='$(RESET_SIM_RUN)' tclsh scripts/check_reset_x.tcl $(CHECKS)/reset_x $(RESET_X_OPTIONS)

# Each case spoils one input (a copy of the layout, the SDC or the testbench's defines), and names in
# its first line the miss that the check must then report. Cases spoil the layout before routing, where
# a moved or resized cell is timed without wires that no longer reach it.
CASES_DB ?= $(DB)/4_cts.def
CHECK_CASES := $(wildcard tests/cases/pin_plan_*.sed tests/cases/clock_trees_*.sed tests/cases/dac_skew_*.sed tests/cases/clock_slew_*.sdc \
    tests/cases/clock_slew_*.sed \
    tests/cases/reset_x_*.f)

checks-cases:
	@test -f $(CASES_DB) || { echo "MISS: no layout $(CASES_DB)"; exit 1; }
	@for file in $(CHECK_CASES); do \
	    name=$$(basename $$file); name=$${name%.*}; folder=$(CHECKS)/cases/$$name; \
	    rm -rf $$folder; mkdir -p $$folder; \
	    layout=$(CASES_DB); modes='$(CHECK_MODES)'; options=; \
	    case $$file in \
	        *.sed) layout=$$folder/layout.def; sed -f $$file $(CASES_DB) > $$layout; \
	            cmp -s $$layout $(CASES_DB) && { echo "$$file changes nothing"; exit 1; } ;; \
	        *.sdc) modes=$$file ;; \
	        *.f) options=$$file ;; \
	    esac; \
	    case $$name in \
	        pin_plan_*) target=check-pin-plan ;; \
	        clock_trees_*) target=check-clock-trees ;; \
	        dac_skew_*) target=check-dac-skew ;; \
	        clock_slew_*) target=check-clock-slew ;; \
	        reset_x_*) target=check-reset-x ;; \
	    esac; \
	    expected=$$(sed -n '1s/^# expect: //p' $$file); \
	    test -n "$$expected" || { echo "$$file names no expected miss"; exit 1; }; \
	    if $(MAKE) --no-print-directory $$target CHECK_DB=$$layout CHECK_MODES="$$modes" RESET_X_OPTIONS=$$options \
	        CHECKS=$$folder > $$folder/check.log 2>&1; then echo "$$file: check passed"; exit 1; fi; \
	    grep -qE "$$expected" $$folder/check.log || { echo "$$file: failed without '$$expected'"; exit 1; }; \
	    echo "$$file: $$(grep -m1 -E "$$expected" $$folder/check.log)"; \
	done

# sign-off's power sources, where the chip grid's met5 straps cross the final layout's met4 supply pins
POWER_SOURCES := signoff/$(DESIGN).power_sources.toml

.PHONY: power-sources

power-sources:
	@test -f $(DB)/7_final.def || { echo "MISS: no layout $(DB)/7_final.def"; exit 1; }
	tclsh scripts/power_sources.tcl $(DB)/7_final.def $(POWER_SOURCES)

# sign-off
# Each run of the sign-off command empties its own folder, so every call has one of its own.
SIGNOFF_OUT := build/signoff-runs
# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_FLAGS ?=

.PHONY: ci signoff signoff-function check-sram-scale check-sram-scale-case sram-corner-views sram-corner-views-case sram-paths reset-arrival reset-tree-case

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# landing checks: the function sign-off, the flow through global placement with equivalence of the placed
# and synthesized netlists and the floorplan, scan and early sign-off checks on its placed layout
ci: signoff-function
	$(MAKE) --no-print-directory check-sram-scale check-sram-scale-case sram-corner-views sram-corner-views-case bench-taps4 bench-adc-window-case \
	    bench-adc-boundary-case bench-sram-row-case bench-gates bench-gates-cases bench-reset \
	    bench-reset-case bench-seeds SEEDS='$(CI_SEEDS)' place equiv equiv-synth check-floorplan check-floorplan-cases scan-shift
	$(MAKE) --no-print-directory check-pin-plan CHECK_DB=$(DB)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(DB)/3_place.def --out $(SIGNOFF_OUT)/early

# the SRAM's derates in the SDC against the scales that the kit's own cells give, and a case that spoils them
SRAM_SCALE_CASE := tests/cases/sram_scale_typical_derate.sed

check-sram-scale:
	@mkdir -p build
	@$(PYTHON) scripts/sram_scale.py --sdc constraints/syrma_dpd.sdc > build/sram_scale.log 2>&1; status=$$?; \
	    tail -4 build/sram_scale.log; exit $$status

check-sram-scale-case:
	@mkdir -p build/sram_scale_case
	@sed -f $(SRAM_SCALE_CASE) constraints/syrma_dpd.sdc > build/sram_scale_case/syrma_dpd.sdc
	@cmp -s build/sram_scale_case/syrma_dpd.sdc constraints/syrma_dpd.sdc && { echo "$(SRAM_SCALE_CASE) changes nothing"; exit 1; } || true
	@expected=$$(sed -n '1s/^# expect: //p' $(SRAM_SCALE_CASE)); \
	if $(PYTHON) scripts/sram_scale.py --sdc build/sram_scale_case/syrma_dpd.sdc > build/sram_scale_case/check.log 2>&1; then \
	    echo "$(SRAM_SCALE_CASE): check passed"; exit 1; fi; \
	grep -qE "$$expected" build/sram_scale_case/check.log || { echo "$(SRAM_SCALE_CASE): failed without '$$expected'"; exit 1; }; \
	echo "$(SRAM_SCALE_CASE): $$(grep -m1 -E "$$expected" build/sram_scale_case/check.log)"

# the kit's older 32 x 256 macro: its corner views against its own typical view, and a case that spoils one
SRAM_VIEWS_DIR ?= $(KIT)/sky130_sram_macros/lib
SRAM_VIEWS_CASE := tests/cases/sram_corner_views_no_dout_delay.sed
SRAM_VIEWS_CASE_VIEW := sram_1rw1r_32_256_8_sky130_SS_1p8V_25C.lib

sram-corner-views:
	@mkdir -p build
	@$(PYTHON) scripts/sram_corner_views.py --view-dir $(SRAM_VIEWS_DIR) > build/sram_corner_views.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ]; then cat build/sram_corner_views.log; else sed -n '/^ratio ranges/,/^TT_1p8V_100C/p' build/sram_corner_views.log; fi; \
	    exit $$status

sram-corner-views-case:
	@rm -rf build/sram_corner_views_case && mkdir -p build/sram_corner_views_case
	@cp $(SRAM_VIEWS_DIR)/sram_1rw1r_32_256_8_sky130_*.lib build/sram_corner_views_case/
	@sed -f $(SRAM_VIEWS_CASE) $(SRAM_VIEWS_DIR)/$(SRAM_VIEWS_CASE_VIEW) > build/sram_corner_views_case/$(SRAM_VIEWS_CASE_VIEW)
	@cmp -s build/sram_corner_views_case/$(SRAM_VIEWS_CASE_VIEW) $(SRAM_VIEWS_DIR)/$(SRAM_VIEWS_CASE_VIEW) && \
	    { echo "$(SRAM_VIEWS_CASE) changes nothing"; exit 1; } || true
	@expected=$$(sed -n '1s/^# expect: //p' $(SRAM_VIEWS_CASE)); \
	if $(PYTHON) scripts/sram_corner_views.py --view-dir build/sram_corner_views_case > build/sram_corner_views_case/check.log 2>&1; then \
	    echo "$(SRAM_VIEWS_CASE): check passed"; exit 1; fi; \
	grep -qE "$$expected" build/sram_corner_views_case/check.log || { echo "$(SRAM_VIEWS_CASE): failed without '$$expected'"; exit 1; }; \
	echo "$(SRAM_VIEWS_CASE): $$(grep -m1 -E "$$expected" build/sram_corner_views_case/check.log)"

# each class of SRAM path at ss and ff, on the layout and parasitics of a sign-off run
SRAM_PATHS_RUN ?= $(SIGNOFF_OUT)/full

sram-paths:
	@test -f $(SRAM_PATHS_RUN)/layout/final.odb || { echo "MISS: no sign-off layout in $(SRAM_PATHS_RUN)"; exit 1; }
	@status=0; for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    SRAM_PATHS_RUN=$(SRAM_PATHS_RUN) SRAM_PATHS_CORNER=$$corner SRAM_PATHS_SDC=constraints/func.sdc \
	        openroad -no_init -no_splash -threads 4 -exit scripts/sram_paths.tcl > build/sram_paths_$$corner.log 2>&1 || status=1; \
	    grep -vE '$(PNR_NOISE)' build/sram_paths_$$corner.log | sed -n '/^sram paths/,/^Startpoint/p' | grep -v '^Startpoint'; \
	done; exit $$status

# each reset tree's cells, which fail where one came from repair, then each reset's latest release at
# every unit and its worst recovery and removal, at ss and ff in both modes
RESET_ARRIVAL_DEF ?= $(SRAM_PATHS_RUN)/layout/final.def
RESET_ARRIVAL_SESSION = openroad -no_init -no_splash -threads 4 -exit scripts/reset_arrival.tcl

reset-arrival:
	@test -f $(SRAM_PATHS_RUN)/layout/final.odb || { echo "MISS: no sign-off layout in $(SRAM_PATHS_RUN)"; exit 1; }
	@test -f $(RESET_ARRIVAL_DEF) || { echo "MISS: no layout $(RESET_ARRIVAL_DEF)"; exit 1; }
	@status=0; \
	RESET_ARRIVAL_DEF=$(RESET_ARRIVAL_DEF) $(RESET_ARRIVAL_SESSION) > build/reset_trees.log 2>&1 || status=1; \
	grep -vE '$(PNR_NOISE)' build/reset_trees.log | sed -n '/^reset tree/,$$p'; \
	for mode in func shift; do for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    RESET_ARRIVAL_RUN=$(SRAM_PATHS_RUN) RESET_ARRIVAL_CORNER=$$corner RESET_ARRIVAL_SDC=constraints/$$mode.sdc \
	        $(RESET_ARRIVAL_SESSION) > build/reset_arrival_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -vE '$(PNR_NOISE)' build/reset_arrival_$${mode}_$$corner.log | sed -n '/^reset release/,$$p'; \
	done; done; exit $$status

# A planned tree cell that carries a repair buffer's name must fail the tree check.
RESET_TREE_CASE := tests/cases/reset_tree_repair_name.sed

reset-tree-case:
	@test -f $(RESET_ARRIVAL_DEF) || { echo "MISS: no layout $(RESET_ARRIVAL_DEF)"; exit 1; }
	@mkdir -p build/reset_tree_case
	@sed -f $(RESET_TREE_CASE) $(RESET_ARRIVAL_DEF) > build/reset_tree_case/final.def
	@cmp -s build/reset_tree_case/final.def $(RESET_ARRIVAL_DEF) && { echo "$(RESET_TREE_CASE) changes nothing"; exit 1; } || true
	@expected=$$(sed -n '1s/^# expect: //p' $(RESET_TREE_CASE)); \
	test -n "$$expected" || { echo "$(RESET_TREE_CASE) names no expected miss"; exit 1; }; \
	if RESET_ARRIVAL_DEF=build/reset_tree_case/final.def $(RESET_ARRIVAL_SESSION) > build/reset_tree_case/check.log 2>&1; then \
	    echo "$(RESET_TREE_CASE): check passed"; exit 1; fi; \
	grep -qE "$$expected" build/reset_tree_case/check.log || { echo "$(RESET_TREE_CASE): failed without '$$expected'"; exit 1; }; \
	echo "$(RESET_TREE_CASE): $$(grep -m1 -E "$$expected" build/reset_tree_case/check.log)"

# electromigration of the supply grid and of every routed net, on the layout of a sign-off run
EM_RUN    ?= $(SIGNOFF_OUT)/full
EM_DEF    ?= $(EM_RUN)/layout/final.def
EM_WORK   ?= build/em
EM_REPORT ?= signoff/reports/em.txt
EM_FEEDS  ?= signoff/reports/em_feeds.tsv
EM_CASE   := tests/cases/em_sram_feed_single_cuts.sed

.PHONY: em em-case

# layout, work folder, report; the last line says pass or FAIL
define em_check
	for file in $(1) $(EM_RUN)/parasitics/ss_100C_1v60.spef $(EM_RUN)/activity/activity.tcl $(POWER_SOURCES); do \
	    test -f $$file || { echo "MISS: no $$file"; echo "em: FAIL missing input"; exit 1; }; done; \
	rm -rf $(2) && mkdir -p $(2); \
	EM_DEF=$(1) EM_SPEF=$(EM_RUN)/parasitics/ss_100C_1v60.spef EM_SDC=constraints/func.sdc \
	    EM_ACTIVITY=$(EM_RUN)/activity/activity.tcl EM_OUT=$(2) \
	    timeout 600 $(PNR_RUN) scripts/em_nets.tcl > $(2)/nets.log 2>&1 && grep -q '^em nets: done' $(2)/nets.log || \
	    { grep -vE '$(PNR_NOISE)' $(2)/nets.log | tail -5; echo "em: FAIL net session"; exit 1; }; \
	for net in vccd1 vssd1; do \
	    EM_DEF=$(1) EM_NET=$$net EM_POWER=$(2)/instances.tsv EM_SOURCES=$(POWER_SOURCES) \
	        EM_LIMITS=signoff/$(DESIGN).limits.toml EM_OUT=$(2) \
	        timeout 600 $(PNR_RUN) scripts/em_grid.tcl > $(2)/grid_$$net.log 2>&1 && \
	        grep -q "^em grid $$net: done" $(2)/grid_$$net.log || \
	        { grep -vE '$(PNR_NOISE)' $(2)/grid_$$net.log | tail -5; echo "em: FAIL grid session $$net"; exit 1; }; \
	done; \
	$(PYTHON) scripts/em_report.py --tech-lef $(TECH_LEF) --lib $(LIB_FAST) --limits signoff/$(DESIGN).limits.toml \
	    --sources $(POWER_SOURCES) --work $(2) --report $(3) --layout "$(1)$(if $(LAYOUT_RUN), of run $(LAYOUT_RUN))" \
	    $(if $(4),--feeds $(4))
endef

em:
	@$(call em_check,$(EM_DEF),$(EM_WORK),$(EM_REPORT),$(EM_FEEDS))

# the case spoils a copy of the sign-off layout, and the check must fail on it with the case's miss
em-case:
	@test -f $(EM_DEF) || { echo "MISS: no layout $(EM_DEF)"; exit 1; }
	@rm -rf $(EM_WORK)_case && mkdir -p $(EM_WORK)_case
	@sed -f $(EM_CASE) $(EM_DEF) > $(EM_WORK)_case/layout.def
	@cmp -s $(EM_WORK)_case/layout.def $(EM_DEF) && { echo "$(EM_CASE) changes nothing"; exit 1; } || true
	@expected=$$(sed -n '1s/^# expect: //p' $(EM_CASE)); \
	test -n "$$expected" || { echo "$(EM_CASE) names no expected miss"; exit 1; }; \
	if ( $(call em_check,$(EM_WORK)_case/layout.def,$(EM_WORK)_case/work,$(EM_WORK)_case/em.txt) ) \
	    > $(EM_WORK)_case/check.log 2>&1; then echo "$(EM_CASE): check passed"; exit 1; fi; \
	grep -qE "$$expected" $(EM_WORK)_case/check.log || { echo "$(EM_CASE): failed without '$$expected'"; exit 1; }; \
	echo "$(EM_CASE): $$(grep -m1 -E "$$expected" $(EM_WORK)_case/check.log)"

# synchronizer MTBF of a sign-off run's layout: a timing session at each corner finds the synchronizers and
# times their first-to-second stage paths, ngspice measures each first-stage cell's window, and the report
# fails where a synchronizer or the block is under the MTBF bar or a synchronizer's stages stand too far apart
MTBF_RUN     ?= $(SIGNOFF_OUT)/full
MTBF_DEF     ?= $(MTBF_RUN)/layout/final.def
MTBF_DIR     ?= build/mtbf
MTBF_REPORT  ?= signoff/reports/mtbf.txt
MTBF_CORNERS := ss_100C_1v60 tt_025C_1v80
MTBF_SDC     ?= constraints/func.sdc
MTBF_CASES   := $(wildcard tests/cases/mtbf_*.sed tests/cases/mtbf_*.sdc)
MTBF_SESSION ?= $(PNR_RUN)

.PHONY: mtbf mtbf-stages mtbf-case

# the timing session at each corner on a layout ($(2)) and mode SDC ($(3)), into a folder ($(1)); shell
# text for a recipe
define mtbf_stages
	status=0; for corner in $(MTBF_CORNERS); do \
	    MTBF_RUN=$(MTBF_RUN) MTBF_DEF=$(2) MTBF_SDC=$(3) MTBF_CORNER=$$corner MTBF_TABLE=$(1)/stages_$$corner.tsv \
	        $(MTBF_SESSION) scripts/synchronizer_stages.tcl > $(1)/stages_$$corner.log 2>&1 || status=1; \
	    grep -vE '$(PNR_NOISE)' $(1)/stages_$$corner.log | grep -E '^(MISS|synchronizer_stages|[0-9]+ )'; \
	done; [ $$status -eq 0 ]
endef

mtbf-stages:
	@test -f $(MTBF_DEF) || { echo "MISS: no layout $(MTBF_DEF)"; exit 1; }
	@mkdir -p $(MTBF_DIR)
	@$(call mtbf_stages,$(MTBF_DIR),$(MTBF_DEF),$(MTBF_SDC))

# The windows take about two minutes in three ngspice processes.
mtbf: mtbf-stages
	@mkdir -p $(dir $(MTBF_REPORT))
	@status=0; rm -f $(MTBF_DIR)/window/windows.json; \
	$(PYTHON) scripts/mtbf_window.py --deck scripts/mtbf_stage.sp --out $(MTBF_DIR)/window --jobs 3 \
	    $(foreach corner,$(MTBF_CORNERS),--stages $(corner)=$(MTBF_DIR)/stages_$(corner).tsv) \
	    > $(MTBF_DIR)/window.log 2>&1 || status=1; \
	grep -E '^(MISS|mtbf_window|[0-9]+ measurements)' $(MTBF_DIR)/window.log; \
	test -f $(MTBF_DIR)/window/windows.json || exit 1; \
	$(PYTHON) scripts/mtbf.py --windows $(MTBF_DIR)/window/windows.json --activity $(MTBF_RUN)/activity/activity.tcl \
	    $(foreach corner,$(MTBF_CORNERS),--stages $(corner)=$(MTBF_DIR)/stages_$(corner).tsv) \
	    --layout "$(MTBF_DEF)$(if $(LAYOUT_RUN), of run $(LAYOUT_RUN))" --report $(MTBF_REPORT) || status=1; \
	exit $$status

# Each case spoils a copy of the layout (.sed) or replaces the mode SDC (.sdc), and must fail with the miss
# that its first line names. It reads the windows that make mtbf measured.
mtbf-case:
	@test -n "$(MTBF_CASES)" || { echo "no mtbf cases in tests/cases"; exit 1; }
	@test -f $(MTBF_DIR)/window/windows.json || { echo "MISS: no windows in $(MTBF_DIR)/window, run make mtbf first"; exit 1; }
	@for case in $(MTBF_CASES); do \
	    name=$$(basename $$case); name=$${name%.*}; folder=$(MTBF_DIR)/cases/$$name; \
	    rm -rf $$folder && mkdir -p $$folder; \
	    expected=$$(sed -n '1s/^# expect: //p' $$case); \
	    test -n "$$expected" || { echo "$$case names no expected miss"; exit 1; }; \
	    layout=$(MTBF_DEF); sdc=$(MTBF_SDC); \
	    case $$case in \
	        *.sed) layout=$$folder/final.def; sed -f $$case $(MTBF_DEF) > $$layout; \
	            cmp -s $$layout $(MTBF_DEF) && { echo "$$case changes nothing"; exit 1; } ;; \
	        *.sdc) sdc=$$case ;; \
	    esac; \
	    if { $(call mtbf_stages,$$folder,$$layout,$$sdc); } > $$folder/check.log 2>&1 && \
	        $(PYTHON) scripts/mtbf.py --windows $(MTBF_DIR)/window/windows.json \
	        --activity $(MTBF_RUN)/activity/activity.tcl $(foreach corner,$(MTBF_CORNERS),--stages $(corner)=$$folder/stages_$(corner).tsv) \
	        --layout "$$layout with $$sdc" --report $$folder/mtbf.txt --generator "make mtbf-case" >> $$folder/check.log 2>&1; \
	    then echo "$$case: check passed"; exit 1; fi; \
	    grep -qE "$$expected" $$folder/check.log || { echo "$$case: failed without '$$expected'"; exit 1; }; \
	    echo "$$case: $$(grep -m1 -E "$$expected" $$folder/check.log)"; \
	done

# crosstalk on the layout and parasitics of a sign-off run: delay with couplings doubled late and removed
# early, and coupled glitches on clock, reset and scan_en nets against measured noise thresholds
XTALK_RUN ?= $(SIGNOFF_OUT)/full
XTALK_OUT ?= build/crosstalk
XTALK_SPEF_DIR ?= $(XTALK_RUN)/parasitics
XTALK_REPORT ?= signoff/reports/crosstalk.txt
XTALK_TARGET ?= crosstalk
# the folder whose threshold and holding-resistance results are read; the decks run only when it is XTALK_OUT
XTALK_DECKS ?= $(XTALK_OUT)
XTALK_WINDOW_TABLE = $(XTALK_OUT)/windows.tsv
XTALK_SESSIONS = $(foreach mode,func shift,$(foreach entry,$(XTALK_CORNERS),$(mode):$(firstword $(subst :, ,$(entry)))))
XTALK_CORNERS := ss_100C_1v60:ss:100:1.60 tt_025C_1v80:tt:25:1.80 ff_n40C_1v95:ff:-40:1.95
XTALK_MODELS := $(PDK_ROOT)/sky130A/libs.tech/combined/sky130.lib.spice
XTALK_CELLS := $(KIT)/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice
NGSPICE ?= ngspice

.PHONY: crosstalk crosstalk-case

# A deck runs again only where its text has changed or its last run did not finish, four at a time.
crosstalk:
	@test -f $(XTALK_RUN)/layout/final.def || { echo "MISS: no sign-off layout in $(XTALK_RUN)"; exit 1; }
	@mkdir -p $(XTALK_OUT) $(dir $(XTALK_REPORT))
	@test "$(XTALK_DECKS)" = "$(XTALK_OUT)" || test -f $(XTALK_DECKS)/hold_resistance_ff_n40C_1v95.log || \
	    { echo "MISS: no threshold results in $(XTALK_DECKS), run make crosstalk first"; exit 1; }
	@test "$(XTALK_DECKS)" != "$(XTALK_OUT)" || { \
	    $(PYTHON) scripts/crosstalk.py decks --template scripts/noise_threshold.spice --out $(XTALK_OUT) \
	        --models $(XTALK_MODELS) --cells $(XTALK_CELLS) $(foreach entry,$(XTALK_CORNERS),--corner $(entry)) && \
	    for entry in $(XTALK_CORNERS); do set -- $$(echo $$entry | tr : ' '); \
	        sed -e 's|@MODELS@|$(XTALK_MODELS)|; s|@CORNER@|'$$2'|; s|@CELLS@|$(XTALK_CELLS)|; s|@TEMP@|'$$3'|; s|@VDD@|'$$4'|' \
	            scripts/hold_resistance.spice > $(XTALK_OUT)/hold_resistance_$$1.new; \
	        cmp -s $(XTALK_OUT)/hold_resistance_$$1.new $(XTALK_OUT)/hold_resistance_$$1.spice || \
	            mv $(XTALK_OUT)/hold_resistance_$$1.new $(XTALK_OUT)/hold_resistance_$$1.spice; \
	        rm -f $(XTALK_OUT)/hold_resistance_$$1.new; \
	    done && cd $(XTALK_OUT) && for deck in hold_resistance_*.spice noise_threshold_*.spice; do \
	        test $${deck%.spice}.log -nt $$deck || { rm -f $${deck%.spice}.log; echo $$deck; }; \
	    done | xargs -r -P 4 -I{} sh -c 'name=$$(basename {} .spice); timeout 900 $(NGSPICE) -b {} > $$name.part 2>&1; \
	        grep -q "Total elapsed time" $$name.part && mv $$name.part $$name.log || echo "MISS: {} did not finish"'; }
	@status=0; for mode in func shift; do for entry in $(XTALK_CORNERS); do corner=$${entry%%:*}; \
	    XTALK_RUN=$(XTALK_RUN) XTALK_ROOT=$(CURDIR) XTALK_CORNER=$$corner XTALK_MODE=$$mode \
	        XTALK_SWITCHING_WINDOWS=1 XTALK_PYTHON="$(PYTHON)" \
	        XTALK_SPEF=$(XTALK_SPEF_DIR)/$$corner.spef XTALK_TABLE=$(XTALK_OUT)/$${mode}_$$corner.tsv \
	        $(PNR_RUN) scripts/crosstalk_timing.tcl > $(XTALK_OUT)/$${mode}_$$corner.log 2>&1 || \
	        { tail -5 $(XTALK_OUT)/$${mode}_$$corner.log; status=1; }; \
	done; done; exit $$status
	@$(PYTHON) scripts/crosstalk_windows.py report --tables $(XTALK_OUT) --windows $(XTALK_OUT) \
	    $(foreach session,$(XTALK_SESSIONS),--session $(session)) --out $(XTALK_WINDOW_TABLE) > $(XTALK_OUT)/windows.log 2>&1; \
	    grep -E '^(MISS|crosstalk-windows)' $(XTALK_OUT)/windows.log | tail -3; test -s $(XTALK_WINDOW_TABLE)
	@$(PYTHON) scripts/crosstalk.py --run $(XTALK_RUN) --layout $(XTALK_RUN)/layout/final.def --tables $(XTALK_OUT) \
	    --decks $(XTALK_DECKS) $(foreach entry,$(XTALK_CORNERS),--spef $(firstword $(subst :, ,$(entry)))=$(XTALK_SPEF_DIR)/$(firstword $(subst :, ,$(entry))).spef \
	        --liberty $(firstword $(subst :, ,$(entry)))=$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(firstword $(subst :, ,$(entry))).lib) \
	    $(if $(XTALK_AGREEMENT),--agreement $(XTALK_AGREEMENT)) --window-table $(XTALK_WINDOW_TABLE) \
	    --target $(XTALK_TARGET) --report $(XTALK_REPORT) --detail $(XTALK_OUT)/crosstalk_detail.txt \
	    > $(XTALK_OUT)/verdict.log 2>&1; status=$$?; cat $(XTALK_OUT)/verdict.log; \
	counts=$$(sed -n 's/^crosstalk: FAIL \([0-9]*\) delay checks, \([0-9]*\) glitch cases on [0-9]* nets, \([0-9]*\) other misses$$/\1 \2 \3/p' \
	    $(XTALK_OUT)/verdict.log); \
	if [ $$status -eq 0 ]; then set -- 0 0 0; elif [ -n "$$counts" ]; then set -- $$counts; else exit 1; fi; \
	listed=1; for part in delay:$$1 glitch:$$2; do name=crosstalk_$${part%%:*}; \
	    if grep -q "^$$name " signoff/pending 2>/dev/null; then \
	        [ $${part#*:} -gt 0 ] || { echo "crosstalk: $$name is listed in signoff/pending but nothing fails"; exit 1; }; \
	    elif [ $${part#*:} -gt 0 ]; then listed=0; fi; \
	done; \
	if [ $$status -eq 0 ]; then exit 0; fi; \
	if [ "$(XTALK_TARGET)" = crosstalk ] && [ $$3 -eq 0 ] && [ $$listed -eq 1 ]; then \
	    echo "crosstalk: FAIL, listed in signoff/pending"; exit 0; fi; \
	exit 1

# sign-off's own slacks must come back in the grounded view of its own parasitics
crosstalk: XTALK_AGREEMENT ?= $(XTALK_RUN)/timing

# Each case adds a coupling to the ss parasitics of the run, written with names in place of the name map's
# indices, and must fail with the miss in its first line. The cases read the thresholds of the last make crosstalk.
XTALK_CASES := $(wildcard tests/cases/crosstalk_*.sed)

crosstalk-case:
	@test -f $(XTALK_RUN)/parasitics/ss_100C_1v60.spef || { echo "MISS: no parasitics in $(XTALK_RUN)"; exit 1; }
	@test -n "$(XTALK_CASES)" || { echo "MISS: no crosstalk case in tests/cases"; exit 1; }
	@for file in $(XTALK_CASES); do \
	    name=$$(basename $$file .sed); folder=$(XTALK_OUT)_cases/$$name; \
	    rm -rf $$folder; mkdir -p $$folder/parasitics; \
	    for corner in tt_025C_1v80 ff_n40C_1v95; do ln -s $(realpath $(XTALK_RUN))/parasitics/$$corner.spef $$folder/parasitics/; done; \
	    $(PYTHON) scripts/crosstalk.py names $(XTALK_RUN)/parasitics/ss_100C_1v60.spef $$folder/named.spef || exit 1; \
	    sed -f $$file $$folder/named.spef > $$folder/parasitics/ss_100C_1v60.spef; \
	    cmp -s $$folder/parasitics/ss_100C_1v60.spef $$folder/named.spef && { echo "$$file changes nothing"; exit 1; }; \
	    rm -f $$folder/named.spef; \
	    expected=$$(sed -n '1s/^# expect: //p' $$file); \
	    test -n "$$expected" || { echo "$$file names no expected miss"; exit 1; }; \
	    if $(MAKE) --no-print-directory crosstalk \
	        XTALK_SPEF_DIR=$$folder/parasitics XTALK_OUT=$$folder XTALK_AGREEMENT= XTALK_DECKS=$(realpath $(XTALK_OUT)) \
	        XTALK_REPORT=$$folder/crosstalk.txt XTALK_TARGET=crosstalk-case > $$folder/check.log 2>&1; then \
	        echo "$$file: check passed"; exit 1; fi; \
	    grep -qE "$$expected" $$folder/check.log || { echo "$$file: failed without '$$expected'"; exit 1; }; \
	    echo "$$file: $$(grep -m1 -E "$$expected" $$folder/check.log)"; \
	done

# the whole sign-off on the final layout, then the project's own checks
signoff: finish
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory -k checks check-sram-scale check-floorplan CHECK_DEF=$(DB)/3_place.def scan-shift equiv \
	    equiv-synth reset-arrival reset-tree-case bench-gates-netlist em em-case mtbf mtbf-case \
	    crosstalk crosstalk-case \
	    || status=1; \
	$(MAKE) --no-print-directory bench-seeds SEEDS='$(SIGNOFF_SEEDS)' || status=1; \
	exit $$status

# power by unit and kind, from the netlist and instance power of the last whole sign-off
.PHONY: power-table

power-table:
	$(PYTHON) scripts/power_table.py $(SIGNOFF_OUT)/full/layout/final.v $(SIGNOFF_OUT)/full/power/instances.tsv

# design review R12: both testbenches at TAPS = 4, a build of their own
KIT_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
# The data delay line's cell model comes first, so that the kit's model of that cell is skipped.
SIM_MODELS := models/sky130_fd_sc_hd__clkdlybuf4s50_1.v
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TAPS4 := build/taps4
TAPS4_RUNS := syrma_dpd_tb:idle_delay syrma_dpd_tb:converge syrma_dpd_tb:two_sets \
    syrma_dpd_directed_tb:windows syrma_dpd_directed_tb:grid_memory syrma_dpd_directed_tb:poly

.PHONY: bench-taps4

bench-taps4:
	@rm -rf $(TAPS4) && mkdir -p $(TAPS4)
	$(BENCH_COMPILE) -DSYRMA_TAPS=4 -Irtl -Itb --top-module syrma_dpd_tb -Mdir $(TAPS4)/syrma_dpd_tb \
	    $(SIM_MODELS) $(KIT_MODELS) models/sky130_sram_1kbyte_1rw1r_32x256_8.v $(DESIGN_FILES) \
	    tb/syrma_model_pkg.sv tb/syrma_dpd_tb.sv > $(TAPS4)/build_main.log 2>&1 || { tail -20 $(TAPS4)/build_main.log; exit 1; }
	$(BENCH_COMPILE) -DSYRMA_TAPS=4 -Irtl --top-module syrma_dpd_directed_tb -Mdir $(TAPS4)/syrma_dpd_directed_tb \
	    $(SIM_MODELS) $(KIT_MODELS) models/sky130_sram_1kbyte_1rw1r_32x256_8.v $(DESIGN_FILES) \
	    tb/syrma_dpd_directed_tb.sv > $(TAPS4)/build_directed.log 2>&1 || { tail -20 $(TAPS4)/build_directed.log; exit 1; }
	@status=0; for run in $(TAPS4_RUNS); do \
	    top=$${run%%:*}; test=$${run#*:}; log=$(TAPS4)/$$top.$$test.log; \
	    $(TAPS4)/$$top/V$$top +test=$$test +period_ns=12.5 > $$log 2>&1; \
	    if grep -q 'BENCH FAIL' $$log || [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" != "BENCH PASS" ]; then \
	        grep -m3 FAIL $$log; \
	        if grep -q "^taps4_$${test} " signoff/pending 2>/dev/null; then echo "TAPS=4 $$top $$test: FAIL, listed in signoff/pending"; \
	        else echo "TAPS=4 $$top $$test: FAIL"; status=1; fi; \
	    else \
	        grep -q "^taps4_$${test} " signoff/pending 2>/dev/null && { echo "TAPS=4 $$top $$test: passes but is listed in signoff/pending"; status=1; }; \
	        echo "TAPS=4 $$top $$test: pass"; \
	    fi; \
	done; exit $$status

# both testbenches at the design's TAPS, built once for the targets below
BENCH := build/bench
BENCH_SOURCES = $(SIM_MODELS) $(KIT_MODELS) models/sky130_sram_1kbyte_1rw1r_32x256_8.v $(DESIGN_FILES)
BENCH_MAIN := $(BENCH)/syrma_dpd_tb/Vsyrma_dpd_tb
BENCH_DIRECTED := $(BENCH)/syrma_dpd_directed_tb/Vsyrma_dpd_directed_tb

$(BENCH_MAIN): $(BENCH_SOURCES) tb/syrma_model_pkg.sv tb/syrma_dpd_tb.sv tools/tools.mk
	@rm -rf $(@D) && mkdir -p $(@D)
	$(BENCH_COMPILE) -Irtl -Itb --top-module syrma_dpd_tb -Mdir $(@D) $(BENCH_SOURCES) tb/syrma_model_pkg.sv \
	    tb/syrma_dpd_tb.sv > $(BENCH)/build_main.log 2>&1 || { tail -20 $(BENCH)/build_main.log; exit 1; }

$(BENCH_DIRECTED): $(BENCH_SOURCES) tb/syrma_dpd_directed_tb.sv tools/tools.mk
	@rm -rf $(@D) && mkdir -p $(@D)
	$(BENCH_COMPILE) -Irtl --top-module syrma_dpd_directed_tb -Mdir $(@D) $(BENCH_SOURCES) \
	    tb/syrma_dpd_directed_tb.sv > $(BENCH)/build_directed.log 2>&1 || { tail -20 $(BENCH)/build_directed.log; exit 1; }

# A case runs the main testbench with the plusargs of its file, whose first line names the failure that
# the testbench must then report.
define bench_case
	@expected=$$(sed -n '1s/^# expect: //p' $(1)); \
	test -n "$$expected" || { echo "$(1) names no expected miss"; exit 1; }; \
	log=$(BENCH)/$$(basename $(1) .args).log; \
	$(BENCH_MAIN) $$(grep -v '^#' $(1)) +period_ns=12.5 > $$log 2>&1; \
	grep -q '^BENCH FAIL' $$log || { echo "$(1): the testbench did not fail"; exit 1; }; \
	grep -qE "$$expected" $$log || { echo "$(1): failed without '$$expected'"; exit 1; }; \
	echo "$(1): $$(grep -m1 -E "$$expected" $$log)"
endef

.PHONY: bench-adc-window-case bench-adc-boundary-case bench-sram-row-case bench-seeds

# design review A1: the testbench must fail when the ADC data changes outside the port window, early
# enough that the simulated delay line no longer holds it past its launching edge
bench-adc-window-case: $(BENCH_MAIN)
	$(call bench_case,tests/cases/bench_adc_outside_window.args)

# design review D6: at the boundary phase OVERRUN counts words replaced, not the difference of the rates
bench-adc-boundary-case: $(BENCH_MAIN)
	$(call bench_case,tests/cases/bench_adc_boundary_rates.args)

# design review P1: with the closing edge taken out of the SRAM clock gates, the SRAM model must stop the
# main testbench, since a port's access then stays open while the other port reaches its row
SRAM_CASE := build/bench_sram_case

bench-sram-row-case:
	@rm -rf $(SRAM_CASE) && mkdir -p $(SRAM_CASE)
	@cp -r rtl $(SRAM_CASE)/rtl
	@patch -s -d $(SRAM_CASE) -p1 < tests/cases/sram_gate_no_closing_edge.patch
	@cmp -s rtl/syrma_sram.sv $(SRAM_CASE)/rtl/syrma_sram.sv && { echo "the case patch changes nothing"; exit 1; } || true
	$(BENCH_COMPILE) -I$(SRAM_CASE)/rtl -Itb --top-module syrma_dpd_tb -Mdir $(SRAM_CASE)/obj $(SIM_MODELS) $(KIT_MODELS) \
	    models/sky130_sram_1kbyte_1rw1r_32x256_8.v $(patsubst rtl/%,$(SRAM_CASE)/rtl/%,$(DESIGN_FILES)) \
	    tb/syrma_model_pkg.sv tb/syrma_dpd_tb.sv > $(SRAM_CASE)/build.log 2>&1 || { tail -20 $(SRAM_CASE)/build.log; exit 1; }
	@expected=$$(sed -n '1s/^# expect: //p' tests/cases/sram_gate_no_closing_edge.patch); \
	test -n "$$expected" || { echo "the case patch names no expected miss"; exit 1; }; \
	log=$(SRAM_CASE)/idle_delay.log; \
	if $(SRAM_CASE)/obj/Vsyrma_dpd_tb +test=idle_delay +period_ns=12.5 > $$log 2>&1 && \
	    [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "tests/cases/sram_gate_no_closing_edge.patch: the testbench passed"; exit 1; fi; \
	grep -qE "$$expected" $$log || { echo "tests/cases/sram_gate_no_closing_edge.patch: failed without '$$expected'"; exit 1; }; \
	echo "tests/cases/sram_gate_no_closing_edge.patch: $$(grep -m1 -E "$$expected" $$log)"

# Every run of both testbenches at each seed in SEEDS, each to a log of its own. A failing run is known
# when signoff/pending lists it as bench_seed_SEED_TEST, and a listed run that passes fails the target.
SEEDS ?= 1
CI_SEEDS := 2 3 4
SIGNOFF_SEEDS := $(shell seq 2 21)
BENCH_SEEDS := build/bench_seeds
BENCH_RUNS = $(shell python3 -c 'import json, tomllib; \
    main = json.load(open("design.json"))["bench"]; \
    extra = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")).get("extra_bench", []); \
    runs = [(main["top"], p) for p in main["plusargs"]] + [(b["top"], p) for b in extra for p in b["plusargs"]]; \
    assert all(p.startswith("+test=") and " " not in p for _, p in runs); \
    print(" ".join(top + ":" + p[6:] for top, p in runs))')

bench-seeds: $(BENCH_MAIN) $(BENCH_DIRECTED)
	@test -n "$(BENCH_RUNS)" || { echo "no testbench runs in design.json and $(SIGNOFF_CONFIG)"; exit 1; }
	@mkdir -p $(BENCH_SEEDS)
	@status=0; runs=0; failed=0; listed=0; stale=0; for seed in $(SEEDS); do for run in $(BENCH_RUNS); do \
	    top=$${run%%:*}; test=$${run#*:}; log=$(BENCH_SEEDS)/$$top.$$test.seed$$seed.log; runs=$$((runs + 1)); \
	    command="$(BENCH)/$$top/V$$top +test=$$test +seed=$$seed +period_ns=12.5"; \
	    if timeout 600 $$command > $$log 2>&1 && ! grep -q '^BENCH FAIL' $$log && \
	        [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then result=pass; else result=FAIL; fi; \
	    if grep -q "^bench_seed_$${seed}_$${test} " signoff/pending 2>/dev/null; then \
	        if [ $$result = pass ]; then echo "seed $$seed $$top $$test: passes but is listed in signoff/pending"; \
	            stale=$$((stale + 1)); status=1; \
	        else echo "seed $$seed $$top $$test: FAIL, listed in signoff/pending, rerun: $$command"; listed=$$((listed + 1)); fi; \
	    elif [ $$result = pass ]; then echo "seed $$seed $$top $$test: pass"; \
	    else echo "seed $$seed $$top $$test: FAIL, rerun: $$command"; failed=$$((failed + 1)); status=1; fi; \
	done; done; \
	echo "bench seeds $(SEEDS): $$runs runs, $$failed failed, $$listed failed as listed in signoff/pending," \
	    "$$stale listed that pass"; exit $$status

# The clock gate testbench counts the edges that each clock gate passes against the frame schedule and its
# own AXI accesses, and the idle edges of every SRAM port against the access rule. Its runs pass on the RTL
# and on a netlist, and fail on each case patch with the miss that the patch names in its first line.
GATES        ?= build/bench_gates
GATES_TB     := tb/syrma_gate_monitor.sv tb/syrma_dpd_gates_tb.sv
BENCH_GATES  := $(BENCH)/syrma_dpd_gates_tb/Vsyrma_dpd_gates_tb
GATES_RUNS   := steps adapt
GATES_CASES  := $(wildcard tests/cases/gates_*.patch)
GATES_SIGNOFF ?= $(SIGNOFF_OUT)/full
GATES_NETLIST ?= $(GATES_SIGNOFF)/layout/final.v

# a bench binary ($(1)) runs every test into a folder ($(3)); each run must end in BENCH PASS
define gates_pass
	@mkdir -p $(3); status=0; for test in $(GATES_RUNS); do \
	    log=$(3)/$$test.log; \
	    if timeout 120 $(1) +test=$$test +period_ns=12.5 > $$log 2>&1 && ! grep -q '^BENCH FAIL' $$log && \
	        [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then \
	        echo "$(2) $$test: pass"; \
	    else grep -m3 FAIL $$log; echo "$(2) $$test: FAIL"; status=1; fi; \
	done; exit $$status
endef

.PHONY: bench-gates bench-gates-cases bench-gates-netlist

$(BENCH_GATES): $(BENCH_SOURCES) $(GATES_TB) tools/tools.mk
	@rm -rf $(@D) && mkdir -p $(@D)
	$(BENCH_COMPILE) -Irtl --top-module syrma_dpd_gates_tb -Mdir $(@D) $(BENCH_SOURCES) $(GATES_TB) \
	    > $(BENCH)/build_gates.log 2>&1 || { tail -20 $(BENCH)/build_gates.log; exit 1; }

# bench-seeds runs every extra bench of the sign-off configuration from its build here
bench-seeds: $(BENCH_GATES)

bench-gates: $(BENCH_GATES)
	$(call gates_pass,$(BENCH_GATES),RTL,$(GATES)/rtl)

# Each case patches a copy of the RTL, and every run of the testbench must then fail with the named miss.
bench-gates-cases:
	@test -n "$(GATES_CASES)" || { echo "no clock gate cases in tests/cases"; exit 1; }
	@status=0; for case in $(GATES_CASES); do \
	    name=$$(basename $$case .patch); folder=$(GATES)/cases/$$name; \
	    expected=$$(sed -n '1s/^# expect: //p' $$case); \
	    test -n "$$expected" || { echo "$$case names no expected miss"; status=1; continue; }; \
	    rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/rtl; \
	    patch -s -d $$folder -p1 < $$case || { echo "$$case does not apply"; status=1; continue; }; \
	    diff -rq rtl $$folder/rtl > /dev/null && { echo "$$case changes nothing"; status=1; continue; }; \
	    $(BENCH_COMPILE) -I$$folder/rtl --top-module syrma_dpd_gates_tb -Mdir $$folder/obj $(SIM_MODELS) $(KIT_MODELS) \
	        models/sky130_sram_1kbyte_1rw1r_32x256_8.v $(patsubst rtl/%,$$folder/rtl/%,$(DESIGN_FILES)) $(GATES_TB) \
	        > $$folder/build.log 2>&1 || { tail -20 $$folder/build.log; echo "$$case: the testbench does not build"; status=1; continue; }; \
	    for test in $(GATES_RUNS); do \
	        log=$$folder/$$test.log; \
	        timeout 120 $$folder/obj/Vsyrma_dpd_gates_tb +test=$$test +period_ns=12.5 > $$log 2>&1; \
	        if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] || ! grep -q '^BENCH FAIL' $$log; then \
	            echo "$$case $$test: the testbench did not fail"; status=1; \
	        elif ! grep -qE "$$expected" $$log; then \
	            echo "$$case $$test: failed without '$$expected'"; status=1; \
	        else echo "$$case $$test: $$(grep -m1 -E "$$expected" $$log)"; fi; \
	    done; \
	done; exit $$status

# the same runs on a netlist with the kit's cell models, by default the last sign-off's final netlist
bench-gates-netlist:
	@test -f $(GATES_NETLIST) || { echo "no netlist $(GATES_NETLIST)"; exit 1; }
	@rm -rf $(GATES)/netlist && mkdir -p $(GATES)/netlist
	$(BENCH_COMPILE) --top-module syrma_dpd_gates_tb -Mdir $(GATES)/netlist $(SIM_MODELS) $(KIT_MODELS) \
	    models/sky130_sram_1kbyte_1rw1r_32x256_8.v $(GATES_NETLIST) $(GATES_TB) \
	    > $(GATES)/build_netlist.log 2>&1 || { tail -20 $(GATES)/build_netlist.log; exit 1; }
	$(call gates_pass,$(GATES)/netlist/Vsyrma_dpd_gates_tb,netlist,$(GATES)/netlist)

# The reset testbench locks both ADC lanes, then reads STATUS at the first handshake after each
# configuration reset and back to back through each core reset. Its runs pass on the RTL, and
# status_after_cfg_reset fails on the case patch with the miss that the patch names in its first line.
RESET_BENCH ?= build/bench_reset
RESET_TB    := tb/syrma_dpd_reset_tb.sv
BENCH_RESET := $(BENCH)/syrma_dpd_reset_tb/Vsyrma_dpd_reset_tb
RESET_RUNS  := status_after_cfg_reset status_after_core_reset
RESET_CASE  ?= tests/cases/reset_lock_sync_cleared.patch

.PHONY: bench-reset bench-reset-case

$(BENCH_RESET): $(BENCH_SOURCES) $(RESET_TB) tools/tools.mk
	@rm -rf $(@D) && mkdir -p $(@D)
	$(BENCH_COMPILE) -Irtl --top-module syrma_dpd_reset_tb -Mdir $(@D) $(BENCH_SOURCES) $(RESET_TB) \
	    > $(BENCH)/build_reset.log 2>&1 || { tail -20 $(BENCH)/build_reset.log; exit 1; }

bench-seeds: $(BENCH_RESET)

bench-reset: $(BENCH_RESET)
	@mkdir -p $(RESET_BENCH)/rtl; status=0; for test in $(RESET_RUNS); do \
	    log=$(RESET_BENCH)/rtl/$$test.log; \
	    if timeout 120 $(BENCH_RESET) +test=$$test +period_ns=12.5 > $$log 2>&1 && ! grep -q '^BENCH FAIL' $$log && \
	        [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then \
	        echo "RTL $$test: pass"; \
	    else grep -m3 '^BENCH FAIL' $$log; echo "RTL $$test: FAIL"; status=1; fi; \
	done; exit $$status

# The case patches a copy of the RTL, and the first STATUS read after cfg_rst_n must then fail with the
# named miss. patch -N refuses a case that the RTL already holds, which would otherwise be applied reversed.
bench-reset-case:
	@expected=$$(sed -n '1s/^# expect: //p' $(RESET_CASE)); \
	test -n "$$expected" || { echo "$(RESET_CASE) names no expected miss"; exit 1; }; \
	folder=$(RESET_BENCH)/case; \
	rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/rtl; \
	patch -s -N -d $$folder -p1 < $(RESET_CASE) || { echo "$(RESET_CASE) does not apply"; exit 1; }; \
	diff -rq rtl $$folder/rtl > /dev/null && { echo "$(RESET_CASE) changes nothing"; exit 1; }; \
	$(BENCH_COMPILE) -I$$folder/rtl --top-module syrma_dpd_reset_tb -Mdir $$folder/obj $(SIM_MODELS) $(KIT_MODELS) \
	    models/sky130_sram_1kbyte_1rw1r_32x256_8.v $(patsubst rtl/%,$$folder/rtl/%,$(DESIGN_FILES)) $(RESET_TB) \
	    > $$folder/build.log 2>&1 || { tail -20 $$folder/build.log; echo "$(RESET_CASE): the testbench does not build"; exit 1; }; \
	log=$$folder/status_after_cfg_reset.log; \
	timeout 120 $$folder/obj/Vsyrma_dpd_reset_tb +test=status_after_cfg_reset +period_ns=12.5 > $$log 2>&1; \
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] || ! grep -q '^BENCH FAIL' $$log; then \
	    echo "$(RESET_CASE): the testbench did not fail"; exit 1; fi; \
	grep -qE "$$expected" $$log || { echo "$(RESET_CASE): failed without '$$expected'"; exit 1; }; \
	echo "$(RESET_CASE): $$(grep -m1 -E "$$expected" $$log)"

# hand-off views of the final layout, each checked once it is built
# FINAL_DB names the database that the last layout stage writes, without its extension.
FINAL_DB     := $(DB)/7_final
VIEWS        := build/views
VIEW_WORK    := $(VIEWS)/work
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES   := func shift
export VIEW_LIB_TYPICAL := $(LIB_TYPICAL)

VIEW_LAYOUT := $(addprefix $(VIEWS)/$(DESIGN),.lef .v _physical.v _max.spef _min.spef)
VIEW_FILES  := $(VIEWS)/$(DESIGN).gds $(VIEW_LAYOUT) $(VIEW_MODES:%=$(VIEWS)/$(DESIGN)_%.sdc) \
    $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) $(VIEWS)/dac_skew.csv

.PHONY: views views-build check-views check-view-lef check-view-liberty check-view-spef views-cases

views: views-build
	@$(MAKE) --no-print-directory check-views
	@$(MAKE) --no-print-directory chip-trial

views-build: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).gds: $(GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_LAYOUT) &: $(FINAL_DB).odb flow/views.tcl
	@mkdir -p $(VIEW_WORK)
	VIEW_DB=$(FINAL_DB) VIEW_DIR=$(VIEWS) $(PNR_RUN) flow/views.tcl > $(VIEW_WORK)/layout.log 2>&1 || \
	    { tail -20 $(VIEW_WORK)/layout.log; exit 1; }
	@echo "views of $(FINAL_DB).odb ($$(sha256sum < $(FINAL_DB).odb | cut -c1-16)) at commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" \
	    > $(VIEWS)/source.txt

$(VIEWS)/$(DESIGN)_%.sdc: $(FINAL_DB).odb flow/views_sdc.tcl $(SDC_FILES)
	@mkdir -p $(VIEW_WORK)
	VIEW_DB=$(FINAL_DB) VIEW_MODE=$* VIEW_SDC=$@ $(PNR_RUN) flow/views_sdc.tcl > $(VIEW_WORK)/sdc_$*.log 2>&1 || \
	    { tail -20 $(VIEW_WORK)/sdc_$*.log; exit 1; }

# The timing models are written from the functional SDC without its driving cells, which the model
# would otherwise count into every arc.
$(VIEW_WORK)/model.sdc: $(VIEWS)/$(DESIGN)_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/$(DESIGN)_%.lib: $(VIEW_WORK)/model.sdc $(FINAL_DB).odb flow/views_model.tcl flow/views_corners.tcl
	VIEW_DB=$(FINAL_DB) VIEW_CORNER=$* VIEW_SDC=$< VIEW_LIB=$@ VIEW_REPORT=$(VIEW_WORK)/crossing_$*.rpt \
	    $(PNR_RUN) flow/views_model.tcl \
	    > $(VIEW_WORK)/model_$*.log 2>&1 || { tail -20 $(VIEW_WORK)/model_$*.log; exit 1; }

# the lane skew table as the DAC skew check writes it; a lane over its target shows in the table
$(VIEWS)/dac_skew.csv: $(FINAL_DB).odb scripts/check_dac_skew.tcl
	@mkdir -p $(VIEW_WORK)
	@$(MAKE) --no-print-directory check-dac-skew CHECK_DB=$(FINAL_DB).def CHECKS=$(VIEW_WORK)/dac_skew \
	    > $(VIEW_WORK)/dac_skew.log 2>&1 || echo "dac skew: a lane misses its target, see $(VIEWS)/dac_skew.txt"
	cp $(VIEW_WORK)/dac_skew/dac_skew.txt $(VIEWS)/dac_skew.txt
	cp $(VIEW_WORK)/dac_skew/dac_skew.csv $@

# view checks, each passing only on its pass line
VIEW_CHECKS      ?= $(VIEW_WORK)/checks
VIEW_CHECK_LEF   ?= $(VIEWS)/$(DESIGN).lef

define view_session
	{ env $(2) $(PNR_RUN) scripts/$(1).tcl > $(3) 2>&1; result=$$?; \
	    grep -vE '$(PNR_NOISE)|^read ' $(3); [ $$result -eq 0 ] && grep -qE '^[a-z_]+: pass$$' $(3); }
endef

check-views:
	@status=0; for target in check-view-lef check-view-liberty check-view-spef; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

check-view-lef:
	@mkdir -p $(VIEW_CHECKS)
	@$(call view_session,check_view_lef,VIEW_DB=$(FINAL_DB) VIEW_LEF=$(VIEW_CHECK_LEF),$(VIEW_CHECKS)/lef.log)

# The flat layout's port slacks are taken in a session of their own; the model is then timed against
# them in a top that holds it alone.
VIEW_CHECK_CORNERS ?= $(VIEW_CORNERS)
VIEW_CHECK_LIB     ?= $(VIEWS)/$(DESIGN)_CORNER.lib

check-view-liberty:
	@mkdir -p $(VIEW_CHECKS)
	@status=0; for corner in $(VIEW_CHECK_CORNERS); do \
	    settings="VIEW_CORNER=$$corner VIEW_SDC=$(VIEW_WORK)/model.sdc VIEW_TABLE=$(VIEW_CHECKS)/liberty_$$corner.csv \
	        VIEW_WRAPPER=$(VIEW_CHECKS)/model_top.v"; \
	    $(call view_session,check_view_liberty,$$settings VIEW_SIDE=layout VIEW_DB=$(FINAL_DB),\
	        $(VIEW_CHECKS)/liberty_layout_$$corner.log) && \
	    $(call view_session,check_view_liberty,$$settings VIEW_SIDE=model VIEW_LIB=$(subst CORNER,$$corner,$(VIEW_CHECK_LIB)),\
	        $(VIEW_CHECKS)/liberty_$$corner.log) || status=1; \
	done; exit $$status

# the netlist with each extraction corner's SPEF, against the flat layout extracted at the same corner
VIEW_CHECK_RC      ?= max:ss_100C_1v60 min:ff_n40C_1v95
VIEW_CHECK_SPEF    ?= $(VIEWS)/$(DESIGN)_RC.spef
VIEW_CHECK_NETLIST ?= $(VIEWS)/$(DESIGN).v

check-view-spef:
	@mkdir -p $(VIEW_CHECKS)
	@status=0; for pair in $(VIEW_CHECK_RC); do \
	    rc=$${pair%%:*}; corner=$${pair#*:}; \
	    settings="VIEW_CORNER=$$corner VIEW_TABLE=$(VIEW_CHECKS)/spef_$$rc.csv"; \
	    $(call view_session,check_view_spef,$$settings VIEW_SIDE=layout VIEW_DB=$(FINAL_DB),\
	        $(VIEW_CHECKS)/spef_layout_$$rc.log) && \
	    $(call view_session,check_view_spef,$$settings VIEW_SIDE=netlist VIEW_NETLIST=$(VIEW_CHECK_NETLIST) \
	        VIEW_SPEF=$(subst RC,$$rc,$(VIEW_CHECK_SPEF)),$(VIEW_CHECKS)/spef_$$rc.log) || status=1; \
	done; exit $$status

# Each case spoils one view, names in its first line the miss that the check must then report, and
# passes only when the check fails with it.
VIEW_CASES := $(wildcard tests/cases/view_lef_*.sed tests/cases/view_liberty_*.sed tests/cases/view_spef_*.sed)

views-cases: views-build
	@for file in $(VIEW_CASES); do \
	    name=$$(basename $$file .sed); folder=$(VIEW_WORK)/cases/$$name; \
	    rm -rf $$folder; mkdir -p $$folder; \
	    case $$name in \
	        view_lef_*) view=$(VIEWS)/$(DESIGN).lef; target=check-view-lef; \
	            settings="VIEW_CHECK_LEF=$$folder/view.lef" ;; \
	        view_liberty_*) view=$(VIEWS)/$(DESIGN)_ss_100C_1v60.lib; target=check-view-liberty; \
	            settings="VIEW_CHECK_LIB=$$folder/view.lib VIEW_CHECK_CORNERS=ss_100C_1v60" ;; \
	        view_spef_*) view=$(VIEWS)/$(DESIGN)_max.spef; target=check-view-spef; \
	            settings="VIEW_CHECK_SPEF=$$folder/view.spef VIEW_CHECK_RC=max:ss_100C_1v60" ;; \
	    esac; \
	    test -f $$view || { echo "$$file: no view $$view"; exit 1; }; \
	    sed -f $$file $$view > $$folder/view.$${view##*.}; \
	    cmp -s $$folder/view.$${view##*.} $$view && { echo "$$file changes nothing"; exit 1; }; \
	    expected=$$(sed -n '1s/^# expect: //p' $$file); \
	    test -n "$$expected" || { echo "$$file names no expected miss"; exit 1; }; \
	    if $(MAKE) --no-print-directory $$target $$settings VIEW_CHECKS=$$folder > $$folder/check.log 2>&1; then \
	        echo "$$file: check passed"; exit 1; fi; \
	    grep -qE "$$expected" $$folder/check.log || { echo "$$file: failed without '$$expected'"; exit 1; }; \
	    echo "$$file: $$(grep -m1 -E "$$expected" $$folder/check.log)"; \
	done

# Chip-level trial of the views: a top that holds the block alone, each port wired to a top pin on the die
# edge in the block's pin plan, the chip grid's met5 straps over it, routed and then streamed with the
# block's GDS in place of its abstract. TRIAL_SOURCES lists the layout's own feed points.
TRIAL_DIR     ?= $(VIEWS)/trial
TRIAL_LEF     ?= $(VIEWS)/$(DESIGN).lef
TRIAL_GDS     ?= $(VIEWS)/$(DESIGN).gds
TRIAL_SOURCES ?= $(POWER_SOURCES)
TRIAL_TOP     := tests/cases/chip_trial/syrma_chip_trial.v
TRIAL_OUTPUTS := chip_trial.def chip_trial.odb chip_trial.gds chip_trial.rpt route_drc.rpt congestion.rpt \
    layout.log stream.log

.PHONY: chip-trial chip-trial-route chip-trial-cases chip-trial-route-cases

# the whole trial: the top's layout and stream, then its timing
chip-trial:
	@status=0; $(MAKE) --no-print-directory chip-trial-route || status=1; \
	$(MAKE) --no-print-directory chip-trial-timing || status=1; exit $$status

chip-trial-route:
	@start=$$(date +%s); mkdir -p $(TRIAL_DIR); cd $(TRIAL_DIR) && rm -f $(TRIAL_OUTPUTS); cd $(CURDIR); \
	$(PYTHON) scripts/chip_trial_top.py rtl/$(DESIGN).sv | cmp -s - $(TRIAL_TOP) || \
	    { echo "chip trial: FAIL $(TRIAL_TOP) is not what scripts/chip_trial_top.py writes"; exit 1; }; \
	for file in $(TRIAL_LEF) $(TRIAL_GDS) $(TRIAL_SOURCES); do \
	    test -f $$file || { echo "chip trial: FAIL no $$file"; exit 1; }; \
	done; \
	TRIAL_LEF=$(TRIAL_LEF) TRIAL_DIR=$(TRIAL_DIR) TRIAL_SOURCES=$(TRIAL_SOURCES) \
	    $(PNR_RUN) scripts/chip_trial.tcl > $(TRIAL_DIR)/layout.log 2>&1; layout=$$?; \
	stream=1; \
	if [ -f $(TRIAL_DIR)/chip_trial.def ] && [ -f $(TRIAL_DIR)/chip_trial.rpt ]; then \
	    $(PYTHON) scripts/chip_trial_stream.py --def $(TRIAL_DIR)/chip_trial.def --top syrma_chip_trial \
	        --block $(DESIGN) --map $(LAYER_MAP) --tech-lef $(abspath $(TECH_LEF)) --abstract $(abspath $(TRIAL_LEF)) \
	        --block-gds $(TRIAL_GDS) --out $(TRIAL_DIR)/chip_trial.gds --report $(TRIAL_DIR)/chip_trial.rpt \
	        > $(TRIAL_DIR)/stream.log 2>&1; stream=$$?; \
	    echo "trial run time                     $$(( $$(date +%s) - start )) s" >> $(TRIAL_DIR)/chip_trial.rpt; \
	    cat $(TRIAL_DIR)/chip_trial.rpt; \
	else \
	    tail -20 $(TRIAL_DIR)/layout.log; \
	fi; \
	grep -h '^chip trial: FAIL' $(TRIAL_DIR)/layout.log $(TRIAL_DIR)/stream.log 2>/dev/null; \
	if [ $$layout -ne 0 ] && ! grep -q '^chip trial: FAIL' $(TRIAL_DIR)/layout.log; then \
	    echo "chip trial: FAIL the layout session ended with status $$layout, see $(TRIAL_DIR)/layout.log"; fi; \
	if [ $$stream -ne 0 ] && [ -f $(TRIAL_DIR)/stream.log ] && ! grep -q '^chip trial: FAIL' $(TRIAL_DIR)/stream.log; then \
	    tail -5 $(TRIAL_DIR)/stream.log; \
	    echo "chip trial: FAIL the stream ended with status $$stream, see $(TRIAL_DIR)/stream.log"; fi; \
	if [ $$layout -ne 0 ] || [ $$stream -ne 0 ]; then exit 1; fi; \
	echo "chip trial: pass"

# Each case spoils a copy of the abstract, names in its first line the failure that the trial must then
# report, and passes only when the trial fails with it.
TRIAL_CASES := $(wildcard tests/cases/chip_trial_*.sed)

chip-trial-cases:
	@status=0; $(MAKE) --no-print-directory chip-trial-route-cases || status=1; \
	$(MAKE) --no-print-directory chip-trial-timing-cases || status=1; exit $$status

chip-trial-route-cases:
	@test -n "$(TRIAL_CASES)" || { echo "no chip trial cases in tests/cases"; exit 1; }; \
	test -f $(TRIAL_LEF) || { echo "no abstract $(TRIAL_LEF)"; exit 1; }; \
	for file in $(TRIAL_CASES); do \
	    name=$$(basename $$file .sed); folder=$(TRIAL_DIR)/cases/$$name; \
	    mkdir -p $$folder; \
	    sed -f $$file $(TRIAL_LEF) > $$folder/abstract.lef; \
	    cmp -s $$folder/abstract.lef $(TRIAL_LEF) && { echo "$$file changes nothing"; exit 1; }; \
	    expected=$$(sed -n '1s/^# expect: //p' $$file); \
	    test -n "$$expected" || { echo "$$file names no expected failure"; exit 1; }; \
	    if $(MAKE) --no-print-directory chip-trial-route TRIAL_LEF=$$folder/abstract.lef TRIAL_DIR=$$folder \
	        > $$folder/trial.log 2>&1; then echo "$$file: trial passed"; exit 1; fi; \
	    grep -qE "$$expected" $$folder/trial.log || { echo "$$file: failed without '$$expected'"; exit 1; }; \
	    echo "$$file: $$(grep -m1 -E "$$expected" $$folder/trial.log)"; \
	done

# chip-level timing of the views in the trial's routed top, one session for each corner
TRIAL_ROUTED       ?= $(TRIAL_DIR)/chip_trial.def
TRIAL_TIMING       ?= $(TRIAL_DIR)/timing
TRIAL_SDC          ?= tests/cases/chip_trial/chip_func.sdc
TRIAL_CORNERS      ?= ss_100C_1v60 ff_n40C_1v95
TRIAL_MODEL_TABLE  ?= $(VIEW_CHECKS)/liberty_CORNER.csv
TRIAL_TIMING_CASES := $(wildcard tests/cases/chip_trial/timing_*.sed)

.PHONY: chip-trial-timing chip-trial-timing-cases

chip-trial-timing:
	@mkdir -p $(TRIAL_TIMING)
	@status=0; for corner in $(TRIAL_CORNERS); do \
	    log=$(TRIAL_TIMING)/chip_trial_$$corner.log; \
	    TRIAL_VIEWS=$(VIEWS) TRIAL_CORNER=$$corner TRIAL_ROUTED=$(TRIAL_ROUTED) TRIAL_SDC=$(TRIAL_SDC) \
	        TRIAL_MODEL_TABLE=$(subst CORNER,$$corner,$(TRIAL_MODEL_TABLE)) TRIAL_TIMING=$(TRIAL_TIMING) \
	        $(PNR_RUN) scripts/chip_trial_timing.tcl > $$log 2>&1; result=$$?; \
	    grep -vE '$(PNR_NOISE)|^read ' $$log; \
	    if grep -E '$(PNR_SDC_MISSES)' $$log; then echo "chip trial timing at $$corner: a constraint names nothing"; result=1; fi; \
	    [ $$result -eq 0 ] && grep -q '^chip_trial_timing: pass$$' $$log || status=1; \
	done; exit $$status

# Each case spoils the chip constraints, names in its first line the miss that the step must then report,
# and passes only when the step fails with it.
chip-trial-timing-cases:
	@for file in $(TRIAL_TIMING_CASES); do \
	    name=$$(basename $$file .sed); folder=$(TRIAL_TIMING)/cases/$$name; \
	    rm -rf $$folder; mkdir -p $$folder; \
	    sed -f $$file $(TRIAL_SDC) > $$folder/chip.sdc; \
	    cmp -s $$folder/chip.sdc $(TRIAL_SDC) && { echo "$$file changes nothing"; exit 1; }; \
	    expected=$$(sed -n '1s/^# expect: //p' $$file); \
	    test -n "$$expected" || { echo "$$file names no expected miss"; exit 1; }; \
	    if $(MAKE) --no-print-directory chip-trial-timing TRIAL_SDC=$$folder/chip.sdc TRIAL_TIMING=$$folder \
	            TRIAL_CORNERS=$(firstword $(TRIAL_CORNERS)) > $$folder/check.log 2>&1; then \
	        echo "$$file: step passed"; exit 1; fi; \
	    grep -qE "$$expected" $$folder/check.log || { echo "$$file: failed without '$$expected'"; exit 1; }; \
	    echo "$$file: $$(grep -m1 -E "$$expected" $$folder/check.log)"; \
	done
