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
        fourstate-bad scan-shift scan-shift-bad handoff-sdc handoff-sdc-bad dout-load dout-load-bad

checks: stage-paths fourstate fourstate-netlist scan-shift tm2-spacing handoff-sdc dout-load
checks-bad: stage-paths-bad fourstate-bad scan-shift-bad tm2-spacing-bad handoff-sdc-bad dout-load-bad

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

# ------------------------------------------------------------------------------
# Kit Liberty by corner
# ------------------------------------------------------------------------------

CORNER_LIBS_slow    := $(CHECKS_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                       $(CHECKS_LIB)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
                       $(CHECKS_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
CORNER_LIBS_typical := $(CHECKS_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(CHECKS_LIB)/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
                       $(CHECKS_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
CORNER_LIBS_fast    := $(CHECKS_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                       $(CHECKS_LIB)/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
                       $(CHECKS_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

# ------------------------------------------------------------------------------
# Hand-off SDC against the project's constraints
# ------------------------------------------------------------------------------

# Each mode and corner is timed twice on the final layout and the hand-off
# SPEF: with the project's constraints in openroad, and with the hand-off SDC
# and netlist in a bare OpenSTA. Worst setup and hold must agree within 5 ps.
HANDOFF_VIEWS   ?= build/views
HANDOFF_DB      ?= $(CHECKS_RESULTS)/6_final.odb
HANDOFF_NETLIST ?= $(HANDOFF_VIEWS)/yorktona_hme.v
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_RUNS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

handoff_mode   = $(firstword $(subst _, ,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))

$(CHECKS)/handoff/%.project: $(HANDOFF_DB) $(wildcard constraints/*.sdc) scripts/worst_slack.tcl
	@mkdir -p $(dir $@)
	@rm -f $@
	WORST_DB=$(HANDOFF_DB) WORST_LIBS="$(CORNER_LIBS_$(call handoff_corner,$*))" \
	    WORST_SPEF=$(HANDOFF_VIEWS)/yorktona_hme_$(call handoff_corner,$*).spef \
	    WORST_SDC=constraints/$(call handoff_mode,$*).sdc WORST_CORNER=$(call handoff_corner,$*) WORST_OUT=$@ \
	    openroad -no_init -no_splash -exit scripts/worst_slack.tcl > $(CHECKS)/handoff/$*.project.log 2>&1 \
	    || { tail -5 $(CHECKS)/handoff/$*.project.log; exit 1; }

$(CHECKS)/handoff/%.handoff: $(HANDOFF_NETLIST) $(HANDOFF_VIEWS)/func.sdc $(HANDOFF_VIEWS)/shift.sdc scripts/worst_slack.tcl
	@mkdir -p $(dir $@)
	@rm -f $@
	WORST_NETLIST=$(HANDOFF_NETLIST) WORST_LIBS="$(CORNER_LIBS_$(call handoff_corner,$*))" \
	    WORST_SPEF=$(HANDOFF_VIEWS)/yorktona_hme_$(call handoff_corner,$*).spef \
	    WORST_SDC=$(HANDOFF_VIEWS)/$(call handoff_mode,$*).sdc WORST_CORNER=$(call handoff_corner,$*) WORST_OUT=$@ \
	    sta -no_splash -exit scripts/worst_slack.tcl > $(CHECKS)/handoff/$*.handoff.log 2>&1 \
	    || { grep "^FAIL" $(CHECKS)/handoff/$*.handoff.log || tail -5 $(CHECKS)/handoff/$*.handoff.log; exit 1; }

handoff-sdc: $(foreach run,$(HANDOFF_RUNS),$(CHECKS)/handoff/$(run).project $(CHECKS)/handoff/$(run).handoff)
	@status=0; \
	for run in $(HANDOFF_RUNS); do \
	    awk -v run=$$run -v limit=0.005 ' \
	        FILENAME ~ /project$$/ { setup_project = $$2; hold_project = $$4 } \
	        FILENAME ~ /handoff$$/ { setup_handoff = $$2; hold_handoff = $$4 } \
	        END { \
	            if (setup_project == "" || setup_handoff == "") { print "FAIL handoff " run ": no result"; exit 1 } \
	            setup = setup_handoff - setup_project; hold = hold_handoff - hold_project; \
	            verdict = (setup > limit || -setup > limit || hold > limit || -hold > limit) ? "FAIL" : "PASS"; \
	            printf "%s handoff %-13s setup %9.6f %9.6f  hold %9.6f %9.6f ns (project, hand-off)\n", \
	                verdict, run, setup_project, setup_handoff, hold_project, hold_handoff; \
	            exit verdict == "FAIL" }' \
	        $(CHECKS)/handoff/$$run.project $(CHECKS)/handoff/$$run.handoff || status=1; \
	done; \
	exit $$status

# The project's func.sdc handed over as it is, as make views once did, must
# stop at its source line
handoff-sdc-bad: $(HANDOFF_NETLIST)
	@mkdir -p $(CHECKS)/handoff_bad
	cp constraints/func.sdc $(CHECKS)/handoff_bad/func.sdc
	! WORST_NETLIST=$(HANDOFF_NETLIST) WORST_LIBS="$(CORNER_LIBS_slow)" \
	    WORST_SPEF=$(HANDOFF_VIEWS)/yorktona_hme_slow.spef WORST_SDC=$(CHECKS)/handoff_bad/func.sdc \
	    WORST_CORNER=slow WORST_OUT=$(CHECKS)/handoff_bad/func_slow.handoff \
	    sta -no_splash -exit scripts/worst_slack.tcl > $(CHECKS)/handoff_bad/func_slow.log 2>&1
	grep "^FAIL .*the hand-off SDC sources /opt/signoff/sdc.tcl" $(CHECKS)/handoff_bad/func_slow.log
	@echo "handoff-sdc-bad: the copied constraints failed as expected"

# ------------------------------------------------------------------------------
# SRAM A_DOUT load
# ------------------------------------------------------------------------------

# Sign-off excuses A_DOUT from its capacitance check (the Liberty's limit is
# written in farads), so the 64 fF limit is held here at every corner, on the
# parasitics that sign-off extracted
DOUT_DB        ?= $(CHECKS_RESULTS)/6_final.odb
DOUT_SPEF_DIR  ?= build/signoff/yorktona_hme/parasitics
DOUT_SPEF_slow    = $(DOUT_SPEF_DIR)/slow_1p08V_125C.spef
DOUT_SPEF_typical = $(DOUT_SPEF_DIR)/typ_1p20V_25C.spef
DOUT_SPEF_fast    = $(DOUT_SPEF_DIR)/fast_1p32V_m40C.spef

dout-load:
	@mkdir -p $(CHECKS)
	@status=0; \
	for corner in slow typical fast; do \
	    case $$corner in \
	        slow)    libs="$(CORNER_LIBS_slow)";    spef=$(DOUT_SPEF_slow) ;; \
	        typical) libs="$(CORNER_LIBS_typical)"; spef=$(DOUT_SPEF_typical) ;; \
	        fast)    libs="$(CORNER_LIBS_fast)";    spef=$(DOUT_SPEF_fast) ;; \
	    esac; \
	    DOUT_DB=$(DOUT_DB) DOUT_LIBS="$$libs" DOUT_SPEF=$$spef DOUT_CORNER=$$corner \
	        openroad -no_init -no_splash -exit scripts/dout_load.tcl > $(CHECKS)/dout_load_$$corner.log 2>&1 \
	        || { status=1; grep -q "^DOUT\|^FAIL" $(CHECKS)/dout_load_$$corner.log || tail -5 $(CHECKS)/dout_load_$$corner.log; }; \
	    grep "^DOUT\|^FAIL" $(CHECKS)/dout_load_$$corner.log; \
	done; \
	exit $$status

# One A_DOUT net of the slow-corner SPEF with 80 fF more must fail
dout-load-bad:
	@mkdir -p $(CHECKS)
	awk -f tests/cases/dout_load_heavy.awk $(DOUT_SPEF_slow) > $(CHECKS)/dout_load_heavy.spef
	! DOUT_DB=$(DOUT_DB) DOUT_LIBS="$(CORNER_LIBS_slow)" DOUT_SPEF=$(CHECKS)/dout_load_heavy.spef DOUT_CORNER=slow \
	    openroad -no_init -no_splash -exit scripts/dout_load.tcl > $(CHECKS)/dout_load_bad.log 2>&1
	grep "^FAIL dout load slow: .*/A_DOUT\[[0-9]*\] [0-9.]* fF over 64 fF" $(CHECKS)/dout_load_bad.log
	@echo "dout-load-bad: the loaded net failed as expected"
