# hopeite_acq: RTL to GDS on IHP SG13G2
#
#   make synth | floorplan | place | cts | route | final | signoff
#   make check-floorplan check-floorplan-selftest
#   make check-scan-shift check-scan-shift-selftest [SCAN_NETLIST=...]
#
# Each stage reruns when the content of its inputs or settings changes
# (flow/lib/key.sh), never because of a file date, and saves its database
# under $(BUILD)/results for the next stage to start from.

DESIGN      := hopeite_acq
DESIGN_JSON ?= design.json
THREADS     ?= 8
BUILD       ?= build/$(DESIGN)
FLOW_HOME   ?= /opt/orfs/flow
PDK_ROOT    ?= /opt/pdk
PYTHON      ?= python3
OPENROAD    ?= openroad
SIGNOFF     ?= signoff

export FLOW_HOME PDK_ROOT

BLOCK   := flow/$(DESIGN)
LIB     := flow/lib
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS    := $(BUILD)/logs
KEYS    := $(BUILD)/keys
KEY     := $(LIB)/key.sh

SDC          := constraints/flow.sdc
SDC_PARTS    := constraints/clocks.sdc constraints/ports.sdc constraints/crossings.sdc
SDC_WRAPPER  := $(BUILD)/flow.sdc
FROZEN_OUTLINE := $(BLOCK)/outline.txt
OUTLINE      := $(RESULTS)/outline.txt

# Sources from design.json, read when a stage needs them
json = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1))
RTL_FILES = $(call json,files)
RTL_INCLUDE_DIRS = $(call json,inc)

# The platform marks the clock gate cell dont_use; it is allowed here
# because synthesis and the RTL instantiate it.
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(BLOCK)/config.mk) \
  WORK_HOME=$(abspath $(BUILD)) \
  RESULTS_DIR=$(abspath $(RESULTS)) \
  REPORTS_DIR=$(abspath $(REPORTS)) \
  LOG_DIR=$(abspath $(LOGS)) \
  OBJECTS_DIR=$(abspath $(BUILD)/objects) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE)" \
  SDC_FILE=$(abspath $(SDC_WRAPPER)) \
  VERILOG_FILES="$(abspath $(RTL_FILES))" \
  RTL_FILES="$(abspath $(RTL_FILES))" \
  RTL_INCLUDE_DIRS="$(abspath $(RTL_INCLUDE_DIRS))" \
  HOPEITE_SDC=$(abspath $(SDC))

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all synth floorplan place cts route eco final signoff signoff-early clean \
  check-floorplan check-floorplan-selftest FORCE
.DELETE_ON_ERROR:
.NOTPARALLEL:

all: final

# Stage keys: each takes the previous stage's key, so a change upstream
# reaches every later stage.
$(KEYS)/synth.key: FORCE
	@$(KEY) $@ $(DESIGN_JSON) $(RTL_FILES) $(RTL_INCLUDE_DIRS) \
	  $(LIB)/synth.tcl $(LIB)/units.tcl $(BLOCK)/config.mk $(BLOCK)/synth.mk

$(KEYS)/floorplan.key: $(KEYS)/synth.key FORCE
	@$(KEY) $@ $< $(SDC) $(SDC_PARTS) $(LIB)/outline.tcl $(BLOCK)/floorplan.mk \
	  $(BLOCK)/plan.tcl $(BLOCK)/channels.tcl $(BLOCK)/rows.tcl $(BLOCK)/netlist.tcl $(BLOCK)/scan.tcl $(BLOCK)/floorplan.tcl \
	  $(BLOCK)/pins.tcl $(BLOCK)/pdn.tcl $(BLOCK)/tracks.tcl $(BLOCK)/layers.tcl \
	  frozen-outline $(wildcard $(FROZEN_OUTLINE))

$(KEYS)/place.key: $(KEYS)/floorplan.key FORCE
	@$(KEY) $@ $< $(BLOCK)/place.mk $(BLOCK)/place.tcl $(BLOCK)/placed.tcl $(BLOCK)/stitch.tcl $(BLOCK)/release.tcl $(BLOCK)/route.tcl $(LIB)/corners.tcl $(LIB)/report.tcl \
	  $(LIB)/units.tcl $(LIB)/image.tcl

$(KEYS)/cts.key: $(KEYS)/place.key FORCE
	@$(KEY) $@ $< $(BLOCK)/cts.mk $(BLOCK)/rootgates.tcl $(BLOCK)/clock.tcl $(BLOCK)/clockfanout.tcl $(BLOCK)/eco.tcl

$(KEYS)/route.key: $(KEYS)/cts.key FORCE
	@$(KEY) $@ $< $(BLOCK)/route.mk $(BLOCK)/route.tcl $(BLOCK)/preroute.tcl

$(KEYS)/eco.key: $(KEYS)/route.key FORCE
	@$(KEY) $@ $< $(BLOCK)/eco.mk $(BLOCK)/extract.tcl $(BLOCK)/routeeco.tcl $(BLOCK)/preroute.tcl \
	  $(BLOCK)/route.tcl $(LIB)/corners.tcl $(LIB)/routed.tcl $(DONT_USE)

$(KEYS)/final.key: $(KEYS)/eco.key FORCE
	@$(KEY) $@ $< $(BLOCK)/final.mk

# Synthesis: Yosys netlist, then the database with per-unit cell counts
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(KEYS)/synth.key
	@test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) is missing"; exit 1; }
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	echo "source $(abspath $(SDC))" > $(SDC_WRAPPER)
	$(ORFS) do-yosys
	$(ORFS) do-1_synth
	ODB=$@ REPORT=$(REPORTS)/units_synth.txt $(OPENROAD_RUN) $(LIB)/units.tcl > $(LOGS)/units_synth.log

# Floorplan: outline, scan flops, SRAMs, pins, power grid
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan.key | $(RESULTS)/1_synth.odb
	echo "source $(abspath $(SDC))" > $(SDC_WRAPPER)
	cp $(SDC_WRAPPER) $(RESULTS)/1_synth.sdc
	if [ -f $(FROZEN_OUTLINE) ]; then \
	  cp $(FROZEN_OUTLINE) $(OUTLINE); \
	else \
	  ODB=$(RESULTS)/1_synth.odb OUTLINE=$(OUTLINE) $(ORFS_ENV) $(OPENROAD_RUN) $(LIB)/outline.tcl \
	    > $(LOGS)/2_0_outline.log; \
	fi
	cat $(OUTLINE)
	$(ORFS) do-floorplan \
	  DIE_AREA="$$(sed -n 's/^die_area //p' $(OUTLINE))" \
	  CORE_AREA="$$(sed -n 's/^core_area //p' $(OUTLINE))"

ORFS_ENV = CORE_UTILIZATION_PCT=$(call setting,floorplan,CORE_UTILIZATION_PCT) \
  CORE_ASPECT_RATIO=$(call setting,floorplan,CORE_ASPECT_RATIO) \
  CELL_AREA_GROWTH=$(call setting,floorplan,CELL_AREA_GROWTH)
setting = $(shell sed -n 's/^export $(2) *= *//p' $(BLOCK)/$(1).mk)

# Placement up to the resizer's repair after global placement, the stage
# that CI runs, with its timing, congestion and picture
MODE_SDCS := constraints/func.sdc constraints/shift.sdc constraints/bist.sdc

place: $(REPORTS)/3_place.timing.rpt
	@status=0; \
	for sdc in $(SDC) $(MODE_SDCS); do \
	  grid=$$([ $$sdc = $(SDC) ] && echo 1 || echo 0); \
	  log=$(LOGS)/3_8_checks_$$(basename $$sdc .sdc).log; \
	  ODB=$(RESULTS)/3_4_place_resized.odb SDC=$$sdc GRID=$$grid $(ORFS_LIBS) \
	    $(OPENROAD_RUN) $(LIB)/checks.tcl > $$log 2>&1 || status=1; \
	  grep -E "^CHECK|^Error|ERROR" $$log || { echo "no check ran: $$log"; status=1; }; \
	done; \
	exit $$status

$(RESULTS)/3_4_place_resized.odb: $(KEYS)/place.key | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized

$(REPORTS)/3_place.timing.rpt: $(RESULTS)/3_4_place_resized.odb
	ODB=$< SDC=$(SDC) REPORT=$(REPORTS)/3_place ROUTE_TCL=$(BLOCK)/route.tcl $(ORFS_LIBS) \
	  $(OPENROAD_RUN) $(LIB)/report.tcl > $(LOGS)/3_6_report.log
	ODB=$< REPORT=$(REPORTS)/units_place.txt $(OPENROAD_RUN) $(LIB)/units.tcl > $(LOGS)/units_place.log
	QT_QPA_PLATFORM=offscreen ODB=$< IMAGE=$(REPORTS)/3_place.png $(OPENROAD_RUN) $(LIB)/image.tcl \
	  > $(LOGS)/3_7_image.log 2>&1 || echo "no picture: see $(LOGS)/3_7_image.log"
	cat $@

ORFS_LIBS = SLOW_LIBS="$(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIBS)/$(SRAM)_slow_1p08V_125C.lib" \
  FAST_LIBS="$(PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIBS)/$(SRAM)_fast_1p32V_m55C.lib"
PLATFORM_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist

# Detailed placement, clock tree and the repair after it
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(KEYS)/cts.key | $(RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts

# Global route with repair, detailed route with its antenna rounds
route: $(RESULTS)/5_2_route.odb

$(RESULTS)/5_2_route.odb: $(KEYS)/route.key | $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt do-5_2_route

# Repair on the routed layout (flow/hopeite_acq/eco.mk): each round
# extracts the layout in a session of its own (extract.tcl), then repairs
# on those parasitics and routes again what the repair touched
# (routeeco.tcl). The last round places the fill cells, and the result is
# the route stage's database for the final stage.
eco: $(RESULTS)/5_route.odb

include $(BLOCK)/eco.mk
ECO_ENV = FLOW_LIB=$(abspath $(LIB)) BLOCK_DIR=$(abspath $(BLOCK)) \
  SDC=$(RESULTS)/5_1_grt.sdc RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
  DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
  CLOCK_SLEW_NS=$(ECO_CLOCK_SLEW_NS) CLOCK_SPLIT_UM=$(ECO_CLOCK_SPLIT_UM) CONSTANT_INPUTS="$(ECO_CONSTANT_INPUTS)" \
  ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) REROUTE=$(ECO_REROUTE) \
  PATH_WIRE_FF=$(ECO_PATH_WIRE_FF) PATH_COUNT=$(ECO_PATH_COUNT) PATH_SLACK_NS=$(ECO_PATH_SLACK_NS) \
  GLOBAL_ROUTE_ARGS="$(call setting,route,GLOBAL_ROUTE_ARGS)" $(ORFS_LIBS)

$(RESULTS)/5_route.odb: $(KEYS)/eco.key | $(RESULTS)/5_2_route.odb
	rm -rf $(BUILD)/eco && mkdir -p $(BUILD)/eco
	odb=$(RESULTS)/5_2_route.odb; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  work=$(BUILD)/eco/$$round; mkdir -p $$work; \
	  last=$$([ $$round = $(ECO_ROUNDS) ] && echo 1 || echo 0); \
	  out=$$([ $$last = 1 ] && echo $(RESULTS)/5_3_fillcell.odb || echo $$work/eco.odb); \
	  ODB=$$odb WORK=$$work RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	    $(OPENROAD_RUN) $(BLOCK)/extract.tcl > $(LOGS)/5_4_eco$${round}_extract.log 2>&1 \
	    || { tail -20 $(LOGS)/5_4_eco$${round}_extract.log; exit 1; }; \
	  $(ECO_ENV) ODB=$$odb WORK=$$work REPORTS_DIR=$$work FILL=$$last LAST=$$last ODB_OUT=$$out \
	    $(OPENROAD_RUN) $(BLOCK)/routeeco.tcl > $(LOGS)/5_4_eco$${round}.log 2>&1 \
	    || { tail -20 $(LOGS)/5_4_eco$${round}.log; exit 1; }; \
	  grep "FLW-097" $(LOGS)/5_4_eco$${round}.log; \
	  odb=$$out; \
	done
	$(ORFS) do-5_route do-5_route.sdc
	ODB=$@ $(OPENROAD_RUN) $(LIB)/routed.tcl > $(LOGS)/5_5_routed.log 2>&1 \
	  || { cat $(LOGS)/5_5_routed.log; exit 1; }

# Metal fill, final reports and the GDS
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(KEYS)/final.key | $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds

# Sign-off of the rebuilt layout, then the project's own checks on the
# netlist and typical parasitics that sign-off writes (the scripts'
# defaults). Every step runs, and the target fails if any of them fails.
# SIGNOFF_ARGS=--record has the run write runs/signoff.csv.
signoff: $(RESULTS)/6_final.gds
	@status=0; \
	$(SIGNOFF) run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) || status=1; \
	$(PYTHON) scripts/four_state.py || status=1; \
	$(PYTHON) scripts/scan_shift.py || status=1; \
	$(PYTHON) scripts/idle_power.py --out $(IDLE_POWER_OUT) || status=1; \
	[ $$status = 0 ] || echo "signoff: the sign-off run or one of the project's own checks failed"; \
	exit $$status

# Clock latency, skew and slew by clock group at the typical corner, on
# the final database and its extracted parasitics
TYP_LIBS := $(PLATFORM_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIBS)/$(SRAM)_typ_1p20V_25C.lib

.PHONY: clock-report
clock-report: $(RESULTS)/6_final.gds
	ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef SDC=$(RESULTS)/6_final.sdc LIBS="$(TYP_LIBS)" \
	  REPORT=$(REPORTS)/clock_groups.txt $(OPENROAD_RUN) scripts/clock_groups.tcl > $(LOGS)/clock_groups.log

# Constraints and taps on the placed design, as CI runs them
signoff-early: $(RESULTS)/3_4_place_resized.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $< --out $(BUILD)/signoff-early

# The project's own floorplan and scan check on the placed design
check-floorplan: $(RESULTS)/3_4_place_resized.odb
	ODB=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The same check must fail on a pin moved to the wrong edge, on an SRAM
# turned the wrong way, on a broken scan chain, on two chains joined, and
# on settings that route signals on TopMetal2
SELFTEST := $(BUILD)/selftest

check-floorplan-selftest: $(RESULTS)/3_4_place_resized.odb
	rm -rf $(SELFTEST)
	ODB=$< OUT=$(SELFTEST) $(OPENROAD_RUN) scripts/check_floorplan_cases.tcl > $(LOGS)/selftest_cases.log
	sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = TopMetal2/' $(BLOCK)/route.mk > $(SELFTEST)/route.mk
	@status=0; \
	for case in $(SELFTEST)/pin_on_east_edge.odb $(SELFTEST)/sram_row2_facing_south.odb \
	  $(SELFTEST)/scan_scd_broken.odb $(SELFTEST)/scan_chains_joined.odb settings:$(SELFTEST)/route.mk; do \
	  odb=$$case; settings="$(wildcard $(BLOCK)/*.mk)"; \
	  case $$case in settings:*) odb=$<; settings=$${case#settings:};; esac; \
	  log=$(SELFTEST)/$$(basename $${case#settings:}).log; \
	  if ODB=$$odb SETTINGS="$$settings" $(OPENROAD_RUN) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "check_floorplan passed $$case, which it must fail"; status=1; \
	  else \
	    echo "check_floorplan fails $$(basename $${case#settings:}) as it must:"; grep "^FAIL" $$log | head -3; \
	  fi; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)

# The project's own checks: no unknown control output after reset (Icarus,
# RTL and each netlist present), and idle power against full load on a
# netlist (the final one once sign-off has written it)
.PHONY: check-four-state check-four-state-selftest check-idle-power check-idle-power-selftest

check-four-state:
	$(PYTHON) scripts/four_state.py $(FOUR_STATE_TARGETS)

# The same check must fail on an RTL copy and on a netlist copy in which
# ho_valid has lost its reset
FOUR_STATE_SELFTEST := $(BUILD)/four_state_selftest

check-four-state-selftest:
	@test -f $(RESULTS)/1_2_yosys.v || { echo "no synthesized netlist at $(RESULTS)/1_2_yosys.v"; exit 1; }
	rm -rf $(FOUR_STATE_SELFTEST)
	mkdir -p $(FOUR_STATE_SELFTEST)
	cp -r rtl $(FOUR_STATE_SELFTEST)/rtl
	sed -i "/^ *ho_valid <= 1'b0;/d" $(FOUR_STATE_SELFTEST)/rtl/acq_trk.sv
	perl -0pe 's/(\.Q\(ho_valid\),\s*\.RESET_B\()rst_n\)/$${1}1\x27b1)/' $(RESULTS)/1_2_yosys.v \
	  > $(FOUR_STATE_SELFTEST)/ho_valid_no_reset.v
	@status=0; \
	for case in rtl:$(FOUR_STATE_SELFTEST)/rtl/acq_trk.sv netlist:$(FOUR_STATE_SELFTEST)/ho_valid_no_reset.v; do \
	  file=$${case#*:}; \
	  if [ $${case%%:*} = rtl ]; then original=rtl/acq_trk.sv; target=rtl; else original=$(RESULTS)/1_2_yosys.v; target=$$file; fi; \
	  log=$(FOUR_STATE_SELFTEST)/$${case%%:*}.log; \
	  if cmp -s $$original $$file; then echo "no reset removed in $$file"; status=1; continue; fi; \
	  if $(PYTHON) scripts/four_state.py --rtl-root $(FOUR_STATE_SELFTEST) --out $(FOUR_STATE_SELFTEST)/out $$target > $$log 2>&1; then \
	    echo "four_state passed the $${case%%:*} copy without the ho_valid reset, which it must fail"; status=1; \
	  elif grep -q "^  four_state unknown control ho_valid" $$log; then \
	    echo "four_state fails the $${case%%:*} copy without the ho_valid reset as it must:"; grep "FAIL" $$log; \
	  else \
	    echo "four_state failed the $${case%%:*} copy, but not on ho_valid:"; cat $$log; status=1; \
	  fi; \
	done; \
	exit $$status

IDLE_POWER_OUT := build/own/idle_power

check-idle-power:
	$(PYTHON) scripts/idle_power.py $(POWER_NETLIST) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --out $(IDLE_POWER_OUT)

# The power check must fail without the idle window, without a window's
# VCD, and without a power report. It reuses the dumps of the last
# check-idle-power run on the synthesized netlist, so no case simulates.
IDLE_POWER_SELFTEST := $(BUILD)/idle_power_selftest

check-idle-power-selftest:
	@test -f $(IDLE_POWER_OUT)/idle.vcd || { echo "no dumps in $(IDLE_POWER_OUT): run make check-idle-power POWER_NETLIST=$(RESULTS)/1_2_yosys.v first"; exit 1; }
	rm -rf $(IDLE_POWER_SELFTEST)
	for case in no_window no_vcd no_power; do \
	  mkdir -p $(IDLE_POWER_SELFTEST)/$$case; \
	  cp $(IDLE_POWER_OUT)/workload.log $(IDLE_POWER_SELFTEST)/$$case/; \
	  ln -s $(abspath $(IDLE_POWER_OUT))/load.vcd $(abspath $(IDLE_POWER_OUT))/idle.vcd $(IDLE_POWER_SELFTEST)/$$case/; \
	done
	sed -i '/^FIGURE idle_start_ns /d' $(IDLE_POWER_SELFTEST)/no_window/workload.log
	rm $(IDLE_POWER_SELFTEST)/no_vcd/load.vcd
	sed 's/^module hopeite_acq(/module hopeite_acq_renamed(/' $(RESULTS)/1_2_yosys.v > $(IDLE_POWER_SELFTEST)/no_top.v
	@status=0; \
	for case in no_window:"printed no idle_start_ns" no_vcd:"no VCD for the load window" no_power:"no power report for the load window"; do \
	  name=$${case%%:*}; expected=$${case#*:}; netlist=$(RESULTS)/1_2_yosys.v; \
	  [ $$name = no_power ] && netlist=$(IDLE_POWER_SELFTEST)/no_top.v; \
	  log=$(IDLE_POWER_SELFTEST)/$$name.log; \
	  if $(PYTHON) scripts/idle_power.py $$netlist --reuse-dumps --out $(IDLE_POWER_SELFTEST)/$$name > $$log 2>&1; then \
	    echo "idle_power passed $$name, which it must fail"; status=1; \
	  elif grep -q "FAIL.*$$expected" $$log; then \
	    echo "idle_power fails $$name as it must:"; grep "FAIL" $$log; \
	  else \
	    echo "idle_power failed $$name for another reason:"; cat $$log; status=1; \
	  fi; \
	done; \
	exit $$status

# Scan shift: the chains traced in a netlist and shifted in Icarus, with the
# SRAM enables watched (the final netlist by default, or SCAN_NETLIST; the
# placed design's netlist comes from make scan-netlist). The self-test must
# fail on a missing netlist, on two SCD pins swapped and on a bank enable
# that toggles in shift.
.PHONY: check-scan-shift check-scan-shift-selftest scan-netlist

check-scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST)

check-scan-shift-selftest:
	$(PYTHON) scripts/scan_shift.py --selftest $(SCAN_NETLIST)

scan-netlist: $(RESULTS)/3_4_place_resized.odb
	echo 'read_db $<; write_verilog $(RESULTS)/3_4_place_resized.v' > $(BUILD)/scan_netlist.tcl
	$(OPENROAD_RUN) $(BUILD)/scan_netlist.tcl > $(LOGS)/scan_netlist.log

# CI: model self-test, the sign-off command on the sources (lock, design,
# bench, mutants), the flow through global placement with its gate checks,
# the early sign-off of the constraints and the floorplan check
.PHONY: ci

ci:
	$(PYTHON) tests/model_selftest.py
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out build/signoff-ci
	$(MAKE) place THREADS=$(THREADS)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(RESULTS)/3_4_place_resized.odb --out build/signoff-early
	$(MAKE) check-floorplan check-floorplan-selftest

# Surviving mutants proven equivalent to the RTL from reset, and the
# self-tests whose copies must be refused. Each takes about three minutes,
# so neither runs in CI (testbench notes, Equivalence checks).
.PHONY: check-mutant-equiv check-mutant-equiv-selftest

check-mutant-equiv:
	$(PYTHON) tests/formal/mutant_equiv.py --out $(BUILD)/mutant_equiv

check-mutant-equiv-selftest:
	$(PYTHON) tests/formal/mutant_equiv.py --selftest --out $(BUILD)/mutant_equiv_selftest

include views.mk
