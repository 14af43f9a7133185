# ------------------------------------------------------------------------
# flow.mk
# Synthesis, floorplan, grid and placement targets
# ------------------------------------------------------------------------

LANES      ?= 16
NUM_CORES  ?= 8
DIE_WIDTH  ?= 269.244
RTL_DIR    ?= rtl
SDC        ?= constraints/cortes_teq_func.sdc
FLOW_HOME  ?= /opt/orfs/flow
FLOW_DIR    = build/flow

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
NETLIST      = $(FLOW_DIR)/results/asap7/cortes_teq/base/1_2_yosys.v
STAMPS       = $(FLOW_DIR)/stamps

# Yosys maps plain flops to DFFHQx4, which has no scan twin. The platform
# overwrites DONT_USE_CELLS, so the whole list goes on make's command line.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_DIR)) \
       RTL_DIR=$(abspath $(RTL_DIR)) SDC=$(abspath $(SDC)) LANES=$(LANES) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)"

OPENROAD = FLOW_DIR=$(FLOW_DIR) NETLIST=$(NETLIST) SDC_FILE=$(SDC) DIE_WIDTH=$(DIE_WIDTH) \
           PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
           openroad -no_init -no_splash -threads $(NUM_CORES) -exit
OPENROAD_PYTHON = FLOW_DIR=$(FLOW_DIR) openroad -python -no_splash

# ------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes: its
# scripts, the stamp of the stage before it and its settings. $(1) is the
# stage, $(2) its input files, $(3) its settings, $(4) its output, $(5)
# the command and $(6) the folder of its stamps/ and logs/. The peak
# resident size of its largest process goes to logs/STAGE.peak, which
# check-peaks reads.
define stage_in
	@mkdir -p $(6)/stamps $(6)/logs
	@hash=$$({ cat $(2); echo '$(3)'; } | sha256sum | cut -c1-16); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(6)/stamps/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(6)/stamps/$(1) $(6)/logs/$(1).peak; start=$$(date +%s); \
	  /usr/bin/time -f "peak %M kB, %e s" -o $(6)/logs/$(1).peak bash -c '$(5)' > $(6)/logs/$(1).log 2>&1 || \
	    { tail -20 $(6)/logs/$(1).log; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s, $$(tail -1 $(6)/logs/$(1).peak), log in $(6)/logs/$(1).log"; \
	  echo $$hash > $(6)/stamps/$(1); \
	fi
endef

stage = $(call stage_in,$(1),$(2),$(3),$(4),$(5),$(FLOW_DIR))

LIBRARY_TCL = flow/scripts/libraries.tcl

# ------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------

.PHONY: synth floorplan pdn bumps scan place ir-estimate check-floorplan check-floorplan-test

synth:
	$(call stage,synth,flow/config.mk $(wildcard $(RTL_DIR)/*.sv) $(SDC),$(LANES) $(SYNTH_DONT_USE),$(NETLIST),\
	  $(ORFS) clean_synth && $(ORFS) synth)

floorplan: synth
	$(call stage,floorplan,$(STAMPS)/synth flow/scripts/floorplan.tcl $(LIBRARY_TCL),$(DIE_WIDTH),$(FLOW_DIR)/2_floorplan.odb,\
	  $(OPENROAD) flow/scripts/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(STAMPS)/floorplan flow/scripts/pdn.tcl $(LIBRARY_TCL),,$(FLOW_DIR)/3_pdn.odb,\
	  $(OPENROAD) flow/scripts/pdn.tcl)

bumps: pdn
	$(call stage,bumps,$(STAMPS)/pdn flow/scripts/bumps.py,,$(FLOW_DIR)/power_sources.toml,\
	  $(OPENROAD_PYTHON) flow/scripts/bumps.py)

ir-estimate: bumps
	$(call stage,ir-estimate,$(STAMPS)/bumps flow/scripts/ir_estimate.tcl $(LIBRARY_TCL),,$(FLOW_DIR)/ir/VSS.voltage.csv,\
	  $(OPENROAD) flow/scripts/ir_estimate.tcl)
	@grep -h "IR estimate" $(FLOW_DIR)/logs/ir-estimate.log

scan: pdn
	$(call stage,scan,$(STAMPS)/pdn flow/scripts/scan.tcl $(LIBRARY_TCL),,$(FLOW_DIR)/4_scan.odb,\
	  $(OPENROAD) flow/scripts/scan.tcl)

place: scan
	$(call stage,place,$(STAMPS)/scan flow/scripts/place.tcl flow/scripts/stitch.tcl flow/scripts/layout_image.tcl $(LIBRARY_TCL) $(SDC),,$(FLOW_DIR)/5_place.odb,\
	  $(OPENROAD) flow/scripts/place.tcl && \
	  QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -gui -exit flow/scripts/layout_image.tcl)
	@cat $(FLOW_DIR)/reports/5_place_summary.txt

$(FLOW_DIR)/5_place.odb: place

check-floorplan: place
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/5_place.odb

# The check must fail on a database with known faults.
check-floorplan-test: place
	$(OPENROAD_PYTHON) tests/check_floorplan/break_floorplan.py $(FLOW_DIR)/5_place.odb $(FLOW_DIR)/broken.odb \
	  > $(FLOW_DIR)/logs/break-floorplan.log
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/broken.odb > $(FLOW_DIR)/logs/check-floorplan-test.log
	@cat $(FLOW_DIR)/logs/check-floorplan-test.log
	grep -q "FAIL  orientation" $(FLOW_DIR)/logs/check-floorplan-test.log
	grep -q "FAIL  m7-bands" $(FLOW_DIR)/logs/check-floorplan-test.log
	grep -q "FAIL  pins" $(FLOW_DIR)/logs/check-floorplan-test.log
	net=$$(sed -n 's/^break_floorplan.py: wire of \(.*\) on M7.*/\1/p' $(FLOW_DIR)/logs/break-floorplan.log); \
	  test -n "$$net" && grep "FAIL  m7-clear" $(FLOW_DIR)/logs/check-floorplan-test.log | grep -qF "$$net M7"
