# ==============================================================================
# checks.mk - stage paths, four-state and scan shift checks
# ==============================================================================

FLOW_HOME      ?= /opt/orfs/flow
CHECKS         := build/checks
CHECKS_RESULTS := build/flow/results/ihp-sg13g2/yorktona_hme/base
CHECKS_LIB     := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# The latest database of the flow, routed if there is one
CHECKS_DB := $(firstword $(wildcard $(addprefix $(CHECKS_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb)) \
                         $(CHECKS_RESULTS)/3_place.odb)

.PHONY: checks checks-bad stage-paths stage-paths-bad fourstate fourstate-netlist tm2-spacing tm2-spacing-bad \
        fourstate-bad scan-shift scan-shift-bad

checks: stage-paths fourstate fourstate-netlist scan-shift tm2-spacing
checks-bad: stage-paths-bad fourstate-bad scan-shift-bad tm2-spacing-bad

# ------------------------------------------------------------------------------
# Worst path of every arithmetic stage
# ------------------------------------------------------------------------------

# For the record: make stage-paths STAGE_DB=... STAGE_TABLE=runs/stage_paths.txt
STAGE_DB    ?= $(CHECKS_DB)
# The routed database is read with sign-off's slow-corner extraction, so
# make signoff runs this after the sign-off run
STAGE_SPEF  ?= $(if $(filter %/6_final.odb,$(STAGE_DB)),build/signoff/yorktona_hme/parasitics/slow_1p08V_125C.spef)
STAGE_TABLE ?= $(CHECKS)/stage_paths.txt
STAGE_LIBS   = $(CHECKS_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(CHECKS_LIB)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
               $(CHECKS_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
STAGE_ENV    = FLOW_HOME=$(FLOW_HOME) STAGE_DB=$(STAGE_DB) STAGE_SPEF=$(STAGE_SPEF) \
               STAGE_LIBS="$(STAGE_LIBS)" STAGE_SDC=constraints/func.sdc

stage-paths:
	@mkdir -p $(dir $(STAGE_TABLE))
	$(STAGE_ENV) STAGE_TABLE=$(STAGE_TABLE) \
	    openroad -no_init -no_splash -exit scripts/stage_paths.tcl

# A stage whose register was renamed must be reported missing, and a stage
# left out of the list must leave its registers unassigned
stage-paths-bad:
	@mkdir -p $(CHECKS)
	@test -f $(STAGE_DB) || { echo "stage-paths-bad: missing $(STAGE_DB)"; exit 1; }
	! $(STAGE_ENV) STAGE_TABLE=$(CHECKS)/stage_paths_bad.txt STAGE_CASE=tests/cases/stage_paths_renamed.tcl \
	    openroad -no_init -no_splash -exit scripts/stage_paths.tcl > $(CHECKS)/stage_paths_bad.log 2>&1
	grep -q "FAIL stage missing: bin M2, product add" $(CHECKS)/stage_paths_bad.txt
	! $(STAGE_ENV) STAGE_TABLE=$(CHECKS)/stage_paths_dropped.txt STAGE_CASE=tests/cases/stage_paths_dropped.tcl \
	    openroad -no_init -no_splash -exit scripts/stage_paths.tcl > $(CHECKS)/stage_paths_dropped.log 2>&1
	grep -q "FAIL unassigned registers: .*u_square.term" $(CHECKS)/stage_paths_dropped.txt
	@echo "stage-paths-bad: the renamed and the dropped stage failed as expected"

# ------------------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------------------

FOURSTATE_ODB ?= $(CHECKS_DB)

fourstate:
	scripts/fourstate.sh --out $(CHECKS)/fourstate

# The scan-stitched netlist of the flow
fourstate-netlist:
	scripts/fourstate.sh --odb $(FOURSTATE_ODB) --out $(CHECKS)/fourstate_netlist

# host_rx_ready without its reset must show as unknown
fourstate-bad:
	! scripts/fourstate.sh --patch tests/cases/fourstate_lost_reset.patch \
	    --out $(CHECKS)/fourstate_bad > $(CHECKS)/fourstate_bad.log 2>&1
	grep -q "^FOURSTATE unknown host_rx_ready" $(CHECKS)/fourstate_bad.log
	@echo "fourstate-bad: the lost reset failed as expected"

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

SCAN_ODB  ?= $(CHECKS_DB)
SCAN_LIST ?= $(dir $(SCAN_ODB))scan_chains.txt

scan-shift:
	scripts/scan_shift.sh --odb $(SCAN_ODB) --chains $(SCAN_LIST) --out $(CHECKS)/scan_shift

# Chain 3 listed one flop longer than stitched must fail in simulation
scan-shift-bad:
	@mkdir -p $(CHECKS)
	@test -f $(SCAN_LIST) || { echo "scan-shift-bad: missing $(SCAN_LIST)"; exit 1; }
	awk -f tests/cases/scan_chain_length.awk $(SCAN_LIST) > $(CHECKS)/scan_chains_bad.txt
	! scripts/scan_shift.sh --odb $(SCAN_ODB) --chains $(CHECKS)/scan_chains_bad.txt \
	    --out $(CHECKS)/scan_shift_bad > $(CHECKS)/scan_shift_bad.log 2>&1
	grep -qE "^SCAN chain 3 clock clk listed [0-9]+ measured [0-9]+ errors [1-9]" $(CHECKS)/scan_shift_bad.log
	@echo "scan-shift-bad: the changed chain length failed as expected"

# ------------------------------------------------------------------------------
# TopMetal2 wide-line spacing
# ------------------------------------------------------------------------------

TM2_GDS ?= $(CHECKS_RESULTS)/6_final.gds

tm2-spacing:
	@mkdir -p $(CHECKS)
	klayout -b -r scripts/tm2_spacing.py -rd gds=$(TM2_GDS) -rd report=$(CHECKS)/tm2_spacing.txt

# Two 6 um straps 3 um apart over 100 um must fail
tm2-spacing-bad:
	@mkdir -p $(CHECKS)
	klayout -b -r tests/cases/tm2_close_lines.py -rd gds=$(CHECKS)/tm2_close_lines.gds
	! klayout -b -r scripts/tm2_spacing.py -rd gds=$(CHECKS)/tm2_close_lines.gds -rd report=$(CHECKS)/tm2_bad.txt
	grep -q "^FAIL TM2.bR: 1 markers" $(CHECKS)/tm2_bad.txt
	@echo "tm2-spacing-bad: the close straps failed as expected"
