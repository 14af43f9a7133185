# ------------------------------------------------------------------------
# dft.mk
# Scan shift, four-state, netlist BIST and bench checks
# ------------------------------------------------------------------------

# DFT_DEPS may be emptied to check a database without running the flow.
DFT_ODB   ?= $(FLOW_DIR)/5_place.odb
DFT_DEPS  ?= place
DFT_DIR    = build/dft
DFT        = $(PYTHON) scripts/dft.py

.PHONY: scan-shift four-state four-state-netlist bist-netlist bench-netlist dft dft-test four-state-test

dft: scan-shift four-state four-state-netlist bist-netlist bench-netlist

scan-shift: $(DFT_DEPS)
	$(DFT) scan-shift --odb $(DFT_ODB)

four-state:
	$(DFT) four-state

four-state-netlist: $(DFT_DEPS)
	$(DFT) four-state --netlist --odb $(DFT_ODB)

bist-netlist: $(DFT_DEPS)
	$(DFT) bist-netlist --odb $(DFT_ODB)

# testbench runs that hold the decoded-stream, rst_n pulse and stream-fault checks
BENCH_NETLIST_TESTS ?= qam16 reset_core qam32

bench-netlist: $(DFT_DEPS)
	$(DFT) bench-netlist --odb $(DFT_ODB) $(addprefix --test ,$(BENCH_NETLIST_TESTS))

# ------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------

# Each check must find its fault and exit with 1. Exit 2 means that the
# check could not run, which does not count as a detection.
define dft_expect_fail
	@mkdir -p $(DFT_DIR)
	@$(DFT) $(1) > $(DFT_DIR)/test-$(2).log 2>&1; status=$$?; \
	cat $(DFT_DIR)/test-$(2).log; \
	if [ $$status -ne 1 ]; then echo "dft-test: $(2) exited with $$status, not 1"; exit 1; fi; \
	if ! grep -q -- '$(3)' $(DFT_DIR)/test-$(2).log; then echo "dft-test: $(2) did not report '$(3)'"; exit 1; fi; \
	echo "dft-test: $(2) failed as it must"
endef

# the RTL alone, also run by CI
four-state-test:
	$(call dft_expect_fail,four-state --unreset,unreset,^clk  dec_first: X or Z)

dft-test: $(DFT_DEPS) four-state-test
	$(call dft_expect_fail,scan-shift --odb $(DFT_ODB) --break-chain 5,broken-chain,^chain  5: pattern not seen at scan_out)
	$(call dft_expect_fail,four-state --netlist --odb $(DFT_ODB) --unreset,unreset-netlist,^clk  dec_first: X or Z)
	$(call dft_expect_fail,bist-netlist --odb $(DFT_ODB) --stuck 3,stuck-bit,^design: BIST_FAIL 008 (u_par1_ram).*FAIL)
