# Hand-off views from the final routed database, their read-back check
# and the power figures
#   make views check-views check-views-selftest power-figures

VIEWS         := $(BUILD)/views
VIEWS_WORK    := $(BUILD)/views_work
VIEWS_THREADS ?= 4
VIEWS_RUN      = $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_ODB     := $(RESULTS)/6_final.odb
VIEWS_GDS     := $(RESULTS)/6_final.gds
RCX_RULES     := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
VIEW          := $(VIEWS)/$(DESIGN)

SLOW_VIEW_LIBS := $(PLATFORM_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIBS)/$(SRAM)_slow_1p08V_125C.lib
FAST_VIEW_LIBS := $(PLATFORM_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIBS)/$(SRAM)_fast_1p32V_m55C.lib

# Capacitance scale per corner, as sign-off extracts them
SPEF_CORNERS := typ:1.0 slow:1.12 fast:0.88

VIEW_SCRIPTS := scripts/views_layout.tcl scripts/views_spef.tcl scripts/views_sdc.tcl scripts/views_liberty.tcl \
  scripts/views_gds.py $(LIB)/corners.tcl

.PHONY: views check-views check-views-selftest power-figures

views: $(VIEWS)/views.done
	@ls -l $(VIEWS)

$(KEYS)/views.key: FORCE
	@$(KEY) $@ $(VIEWS_ODB) $(VIEWS_GDS) $(VIEW_SCRIPTS) $(MODE_SDCS) $(SDC_PARTS) $(RCX_RULES) $(SLOW_VIEW_LIBS) $(FAST_VIEW_LIBS)

$(VIEWS)/views.done: $(KEYS)/views.key
	@for file in $(VIEWS_ODB) $(VIEWS_GDS); do test -f $$file || { echo "no routed design at $$file: run make final"; exit 1; }; done
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS) $(VIEWS_WORK)

# GDS without the TopMetal2 fill
	$(PYTHON) scripts/views_gds.py $(VIEWS_GDS) $(VIEW).gds > $(VIEWS_WORK)/gds.log 2>&1 || { cat $(VIEWS_WORK)/gds.log; exit 1; }
	cat $(VIEWS_WORK)/gds.log

# abstract, netlists, pin list
	ODB=$(VIEWS_ODB) VIEWS=$(VIEWS) $(VIEWS_RUN) scripts/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/layout.log; exit 1; }
	grep "^views:" $(VIEWS_WORK)/layout.log

# parasitics, one extraction per corner
	for entry in $(SPEF_CORNERS); do \
	  corner=$${entry%%:*}; \
	  ODB=$(VIEWS_ODB) RCX_RULES=$(RCX_RULES) CAP_SCALE=$${entry#*:} SPEF=$(VIEW).$$corner.spef \
	    $(VIEWS_RUN) scripts/views_spef.tcl > $(VIEWS_WORK)/spef_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/spef_$$corner.log; exit 1; }; \
	  grep "^views:" $(VIEWS_WORK)/spef_$$corner.log; \
	done

# flat constraints per mode
	for mode in func shift bist; do \
	  ODB=$(VIEWS_ODB) MODE_SDC=constraints/$$mode.sdc OUT=$(VIEW).$$mode.sdc \
	    SPEF_SLOW=$(VIEW).slow.spef SPEF_FAST=$(VIEW).fast.spef $(ORFS_LIBS) \
	    $(VIEWS_RUN) scripts/views_sdc.tcl > $(VIEWS_WORK)/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/sdc_$$mode.log; exit 1; }; \
	  grep "^views:" $(VIEWS_WORK)/sdc_$$mode.log; \
	done

# timing models, each corner in a session of its own
	ODB=$(VIEWS_ODB) LIBS="$(SLOW_VIEW_LIBS)" SPEF=$(VIEW).slow.spef CORNER=slow FUNC_SDC=$(VIEW).func.sdc \
	  MODEL_SDC=$(VIEWS_WORK)/model_slow.sdc OUT=$(VIEW).slow.lib \
	  $(VIEWS_RUN) scripts/views_liberty.tcl > $(VIEWS_WORK)/liberty_slow.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/liberty_slow.log; exit 1; }
	ODB=$(VIEWS_ODB) LIBS="$(FAST_VIEW_LIBS)" SPEF=$(VIEW).fast.spef CORNER=fast FUNC_SDC=$(VIEW).func.sdc \
	  MODEL_SDC=$(VIEWS_WORK)/model_fast.sdc OUT=$(VIEW).fast.lib \
	  $(VIEWS_RUN) scripts/views_liberty.tcl > $(VIEWS_WORK)/liberty_fast.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/liberty_fast.log; exit 1; }
	grep -h "^views:" $(VIEWS_WORK)/liberty_slow.log $(VIEWS_WORK)/liberty_fast.log
	echo "$(VIEWS_ODB)" > $@

# Read-back: the LEF against the database's pins, then every view read
# into OpenROAD or OpenSTA on its own
READ_VIEWS_ENV = VIEWS=$(VIEWS) DESIGN=$(DESIGN) \
  TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  CELL_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  SRAM_LEF=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(SRAM).lef \
  LIBS="$(SLOW_VIEW_LIBS)"
VIEW_CASES := lef:$(VIEW).lef netlist:$(VIEW).v supply:$(VIEW).supply.v \
  liberty:$(VIEW).slow.lib liberty:$(VIEW).fast.lib \
  spef:$(VIEW).typ.spef spef:$(VIEW).slow.spef spef:$(VIEW).fast.spef \
  sdc:$(VIEW).func.sdc sdc:$(VIEW).shift.sdc sdc:$(VIEW).bist.sdc

check-views: $(VIEWS)/views.done
	$(PYTHON) scripts/check_lef.py $(VIEW).lef $(VIEW).pins.txt
	@status=0; \
	for case in $(VIEW_CASES) gds:$(VIEW).gds; do \
	  kind=$${case%%:*}; view=$${case#*:}; log=$(VIEWS_WORK)/read_$$(basename $$view).log; \
	  if [ $$kind = gds ]; then \
	    $(PYTHON) scripts/read_gds.py $$view --pins $(VIEW).pins.txt > $$log 2>&1 || status=1; \
	  else \
	    KIND=$$kind VIEW=$$view $(READ_VIEWS_ENV) $(VIEWS_RUN) scripts/read_views.tcl > $$log 2>&1 || status=1; \
	  fi; \
	  grep -h "^read_views:" $$log || { echo "read_views printed nothing for $$view: see $$log"; status=1; }; \
	done; \
	if [ $$status = 0 ]; then echo "CHECK_VIEWS PASS"; else echo "CHECK_VIEWS FAIL"; fi; \
	exit $$status

# The check must fail on a truncated LEF, a LEF with a TopMetal2
# obstruction, a pin moved to another layer, VDD moved off TopMetal1, a
# Liberty model without one pin, a SPEF at the wrong scale and an SDC that
# still sources a file
VIEWS_SELFTEST := $(BUILD)/views_selftest

check-views-selftest: $(VIEWS)/views.done
	rm -rf $(VIEWS_SELFTEST)
	mkdir -p $(VIEWS_SELFTEST)
	head -c 40000 $(VIEW).lef > $(VIEWS_SELFTEST)/truncated.lef
	perl -0pe 's/(\n  OBS\n)/$$1    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;\n/' $(VIEW).lef > $(VIEWS_SELFTEST)/topmetal2_obstruction.lef
	perl -0pe 's/(PIN acq_clk\n.*?LAYER )Metal2/$${1}Metal3/s' $(VIEW).lef > $(VIEWS_SELFTEST)/pin_on_metal3.lef
	perl -0pe 's/(PIN VDD\n.*?LAYER )TopMetal1/$${1}Metal5/s' $(VIEW).lef > $(VIEWS_SELFTEST)/vdd_on_metal5.lef
	perl -0pe 's/\n    pin\("sat_valid"\) \{.*?\n    \}\n/\n/s' $(VIEW).slow.lib > $(VIEWS_SELFTEST)/no_sat_valid.lib
	cp $(VIEW).typ.spef $(VIEWS_SELFTEST)/typ_as_slow.slow.spef
	{ echo "source /dev/null"; cat $(VIEW).func.sdc; } > $(VIEWS_SELFTEST)/sourcing.sdc
	@status=0; \
	for case in lef:truncated.lef:lef:"cannot read" lef:topmetal2_obstruction.lef:lef:"obstructions on TopMetal2" \
	  lef:pin_on_metal3.lef:lef:"pin acq_clk" lef:vdd_on_metal5.lef:lef:"VDD has shapes on Metal5" \
	  read-lef:truncated.lef:lef:"FAIL lef" read-liberty:no_sat_valid.lib:slow.lib:"Liberty pins: 1 pins missing (sat_valid)" \
	  read-spef:typ_as_slow.slow.spef:slow.spef:"not 1.12" read-sdc:sourcing.sdc:func.sdc:"still sources"; do \
	    kind=$${case%%:*}; rest=$${case#*:}; name=$${rest%%:*}; rest=$${rest#*:}; \
	    original=$(VIEW).$${rest%%:*}; expected=$${rest#*:}; \
	    view=$(VIEWS_SELFTEST)/$$name; log=$(VIEWS_SELFTEST)/$$kind.$$name.log; \
	    if cmp -s $$view $$original; then echo "$$name is not damaged"; status=1; continue; fi; \
	    if [ $$kind = lef ]; then \
	      $(PYTHON) scripts/check_lef.py $$view $(VIEW).pins.txt > $$log 2>&1; result=$$?; \
	    else \
	      KIND=$${kind#read-} VIEW=$$view $(READ_VIEWS_ENV) $(VIEWS_RUN) scripts/read_views.tcl > $$log 2>&1; result=$$?; \
	    fi; \
	    if [ $$result = 0 ]; then \
	      echo "$$kind passed $$name, which it must fail"; status=1; \
	    elif grep -qF "$$expected" $$log; then \
	      echo "$$kind fails $$name as it must:"; grep -h "FAIL" $$log | head -2; \
	    else \
	      echo "$$kind failed $$name for another reason:"; tail -5 $$log; status=1; \
	    fi; \
	done; \
	exit $$status

# Power at full load and in idle, from the final netlist with each
# corner's parasitics and the bench's workload run on that netlist
POWER_WORK := $(BUILD)/power

power-figures: $(VIEWS)/views.done
	$(PYTHON) scripts/power_figures.py $(VIEW).v --spef-typ $(VIEW).typ.spef --spef-slow $(VIEW).slow.spef \
	  --spef-fast $(VIEW).fast.spef --out $(POWER_WORK) --table $(VIEWS)/power.txt --threads $(VIEWS_THREADS)

# Pin table of the integration notes, named after the run whose database
# wrote the views
.PHONY: pin-table

pin-table: $(VIEWS)/views.done
	@test -n "$(RUN)" || { echo "name the run whose database built the views: make pin-table RUN=..."; exit 1; }
	$(PYTHON) scripts/pin_table.py $(VIEW).pins.txt --run $(RUN) > doc/integration_pins.rst
