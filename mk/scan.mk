# ============================================================================
# scan.mk: scan shift flush of both levels' netlists
# ============================================================================

BUILD_ROOT         ?= build
SCAN_BUILD         := $(BUILD_ROOT)/scan
SCAN_THREADS       := 2
SCAN_SLICE_NETLIST ?= $(BUILD_ROOT)/rsq_slice/views/rsq_slice.v
SCAN_TOP_NETLIST   ?= $(BUILD_ROOT)/rsq_top/views/rsq_top.v

SCAN_FLUSH = TMPDIR=/tmp python3 scripts/scan_flush.py --out $(SCAN_BUILD) --threads $(SCAN_THREADS)

.PHONY: scan-flush scan-flush-slice scan-flush-top scan-flush-placed scan-flush-cases

# Final netlists; the top's links the slice's
scan-flush: scan-flush-slice scan-flush-top

scan-flush-slice:
	$(SCAN_FLUSH) --level rsq_slice --slice-netlist $(SCAN_SLICE_NETLIST)

scan-flush-top:
	$(SCAN_FLUSH) --level rsq_top --slice-netlist $(SCAN_SLICE_NETLIST) --top-netlist $(SCAN_TOP_NETLIST)

# ----------------------------------------------------------------------------
# Placed netlists and faults
# ----------------------------------------------------------------------------

# The stitched, placed databases give the chains before the clock tree and
# routing, for a flush while the layout is not final. The databases are
# read as they stand: this target never starts the flow.
SCAN_PLACED := $(SCAN_BUILD)/placed

scan-flush-placed:
	@mkdir -p $(SCAN_PLACED)
	for level in rsq_slice rsq_top; do \
	  printf 'read_db %s\nwrite_verilog %s\n' $(BUILD_ROOT)/$$level/stages/7_place.odb \
	    $(SCAN_PLACED)/$$level.v > $(SCAN_PLACED)/$$level.tcl; \
	  openroad -no_init -no_splash -exit $(SCAN_PLACED)/$$level.tcl > $(SCAN_PLACED)/$$level.log 2>&1 || exit 1; \
	done
	$(SCAN_FLUSH) --level rsq_slice --name rsq_slice_placed --slice-netlist $(SCAN_PLACED)/rsq_slice.v
	$(SCAN_FLUSH) --level rsq_top --name rsq_top_placed --slice-netlist $(SCAN_PLACED)/rsq_slice.v \
	  --top-netlist $(SCAN_PLACED)/rsq_top.v

# Copies of the slice netlist with one fault each; passes when every copy fails
scan-flush-cases:
	TMPDIR=/tmp python3 tests/cases/scan_flush_faults.py --slice-netlist $(SCAN_SLICE_NETLIST) \
	  --out $(SCAN_BUILD)/cases --threads $(SCAN_THREADS)
