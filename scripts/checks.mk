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
        fourstate-bad scan-shift scan-shift-bad handoff-sdc handoff-sdc-bad dout-load dout-load-bad \
        area-basis area-routed area-report-bad host-slack host-slack-bad

checks: stage-paths fourstate fourstate-netlist scan-shift tm2-spacing handoff-sdc dout-load host-slack
checks-bad: stage-paths-bad fourstate-bad scan-shift-bad tm2-spacing-bad handoff-sdc-bad dout-load-bad area-report-bad \
            host-slack-bad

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
# of that mode and corner and the netlist in a bare OpenSTA, which first holds
# the file to plain SDC with a reason above every exception. Worst setup and
# hold, over all paths and at the ports, must agree within 5 ps. The port
# figures show a file read at a corner other than its own.
HANDOFF_VIEWS   ?= build/views
HANDOFF_DB      ?= $(CHECKS_RESULTS)/6_final.odb
HANDOFF_NETLIST ?= $(HANDOFF_VIEWS)/yorktona_hme.v
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_RUNS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

handoff_mode   = $(firstword $(subst _, ,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))

# $(call handoff_sta,CORNER,SDC,OUT): a hand-off SDC timed in OpenSTA
handoff_sta = WORST_NETLIST=$(HANDOFF_NETLIST) WORST_LIBS="$(CORNER_LIBS_$(1))" \
              WORST_SPEF=$(HANDOFF_VIEWS)/yorktona_hme_$(1).spef WORST_SDC=$(2) WORST_CORNER=$(1) WORST_OUT=$(3) \
              sta -no_splash -exit scripts/worst_slack.tcl > $(3).log 2>&1

# awk -v run=NAME -v limit=0.005 $(HANDOFF_COMPARE) PROJECT HANDOFF
HANDOFF_COMPARE = ' \
    FILENAME ~ /project$$/ { for (field = 2; field <= 8; field += 2) project[field] = $$field } \
    FILENAME ~ /handoff$$/ { for (field = 2; field <= 8; field += 2) handoff[field] = $$field } \
    END { \
        verdict = "PASS"; \
        for (field = 2; field <= 8; field += 2) { \
            if (project[field] == "" || handoff[field] == "") { print "FAIL handoff " run ": no result"; exit 1 } \
            difference = handoff[field] - project[field]; \
            if (difference > limit || -difference > limit) verdict = "FAIL" \
        } \
        printf "%s handoff %-13s setup %9.6f %9.6f  hold %9.6f %9.6f  port setup %9.6f %9.6f  port hold %9.6f %9.6f ns (project, hand-off)\n", \
            verdict, run, project[2], handoff[2], project[4], handoff[4], project[6], handoff[6], project[8], handoff[8]; \
        exit verdict == "FAIL" }'

# Each result is made again when the database, the netlist, the SDC or the
# SPEF of its corner is newer. On run rel12i the slow func result was kept
# from the SPEF of the layout before the last ECO round, since the SPEF was
# not a prerequisite, and read 35 ps less setup than the hand-off SDC.
.SECONDEXPANSION:
handoff_spef = $(HANDOFF_VIEWS)/yorktona_hme_$(call handoff_corner,$(1)).spef

$(CHECKS)/handoff/%.project: $(HANDOFF_DB) $$(call handoff_spef,$$*) $(wildcard constraints/*.sdc) scripts/worst_slack.tcl
	@mkdir -p $(dir $@)
	@rm -f $@
	WORST_DB=$(HANDOFF_DB) WORST_LIBS="$(CORNER_LIBS_$(call handoff_corner,$*))" \
	    WORST_SPEF=$(HANDOFF_VIEWS)/yorktona_hme_$(call handoff_corner,$*).spef \
	    WORST_SDC=constraints/$(call handoff_mode,$*).sdc WORST_CORNER=$(call handoff_corner,$*) WORST_OUT=$@ \
	    openroad -no_init -no_splash -exit scripts/worst_slack.tcl > $(CHECKS)/handoff/$*.project.log 2>&1 \
	    || { tail -5 $(CHECKS)/handoff/$*.project.log; exit 1; }

$(CHECKS)/handoff/%.handoff: $(HANDOFF_NETLIST) $$(call handoff_spef,$$*) $(HANDOFF_VIEWS)/%.sdc scripts/worst_slack.tcl
	@mkdir -p $(dir $@)
	@rm -f $@
	$(call handoff_sta,$(call handoff_corner,$*),$(HANDOFF_VIEWS)/$*.sdc,$@) \
	    || { grep "^FAIL" $@.log || tail -5 $@.log; exit 1; }

handoff-sdc: $(foreach run,$(HANDOFF_RUNS),$(CHECKS)/handoff/$(run).project $(CHECKS)/handoff/$(run).handoff)
	@status=0; \
	for run in $(HANDOFF_RUNS); do \
	    awk -v run=$$run -v limit=0.005 $(HANDOFF_COMPARE) \
	        $(CHECKS)/handoff/$$run.project $(CHECKS)/handoff/$$run.handoff || status=1; \
	done; \
	exit $$status

# Three hand-off files must fail: the project's func.sdc as it is, which is
# Tcl, the slow func view without its comments, and the slow func view read
# at the fast corner
HANDOFF_BAD := $(CHECKS)/handoff_bad

handoff-sdc-bad: $(HANDOFF_NETLIST) $(HANDOFF_VIEWS)/func_slow.sdc $(CHECKS)/handoff/func_fast.project
	@mkdir -p $(HANDOFF_BAD)
	cp constraints/func.sdc $(HANDOFF_BAD)/project.sdc
	! $(call handoff_sta,slow,$(HANDOFF_BAD)/project.sdc,$(HANDOFF_BAD)/project.handoff)
	grep "^FAIL .*project.sdc line [0-9]*: not plain SDC: invalid command name \"if\"" $(HANDOFF_BAD)/project.handoff.log
	grep -v "^#" $(HANDOFF_VIEWS)/func_slow.sdc > $(HANDOFF_BAD)/unexplained.sdc
	! $(call handoff_sta,slow,$(HANDOFF_BAD)/unexplained.sdc,$(HANDOFF_BAD)/unexplained.handoff)
	grep "^FAIL .*unexplained.sdc line [0-9]*: set_[a-z_]* without a written reason" $(HANDOFF_BAD)/unexplained.handoff.log
	$(call handoff_sta,fast,$(HANDOFF_VIEWS)/func_slow.sdc,$(HANDOFF_BAD)/slow_at_fast.handoff)
	! awk -v run=func_slow@fast -v limit=0.005 $(HANDOFF_COMPARE) \
	    $(CHECKS)/handoff/func_fast.project $(HANDOFF_BAD)/slow_at_fast.handoff > $(HANDOFF_BAD)/slow_at_fast.txt
	grep "^FAIL handoff func_slow@fast " $(HANDOFF_BAD)/slow_at_fast.txt
	@echo "handoff-sdc-bad: the Tcl file, the file without reasons and the file of another corner failed as expected"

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
	grep "^FAIL dout load slow: .*/A_DOUT\[[0-9]*\] [0-9.]* fF over 58 fF" $(CHECKS)/dout_load_bad.log
	@echo "dout-load-bad: the loaded net failed as expected"

# ------------------------------------------------------------------------------
# Host port slack
# ------------------------------------------------------------------------------

# Setup at the slow corner against the release 1.2 margin of 0.15 ns, hold at
# the fast corner, on sign-off's extraction of the final database
HOST_RUN = HOST_DB=$(DOUT_DB) openroad -no_init -no_splash -exit scripts/host_slack.tcl

host-slack:
	@mkdir -p $(CHECKS)
	HOST_LIBS="$(CORNER_LIBS_slow)" HOST_SPEF=$(DOUT_SPEF_slow) HOST_CORNER=slow \
	    $(HOST_RUN) > $(CHECKS)/host_slack_slow.log 2>&1 || { grep "^FAIL" $(CHECKS)/host_slack_slow.log || tail -5 $(CHECKS)/host_slack_slow.log; exit 1; }
	HOST_LIBS="$(CORNER_LIBS_fast)" HOST_SPEF=$(DOUT_SPEF_fast) HOST_CORNER=fast \
	    $(HOST_RUN) > $(CHECKS)/host_slack_fast.log 2>&1 || { grep "^FAIL" $(CHECKS)/host_slack_fast.log || tail -5 $(CHECKS)/host_slack_fast.log; exit 1; }
	@grep -h "^HOST" $(CHECKS)/host_slack_slow.log $(CHECKS)/host_slack_fast.log

# Outputs with 0.5 ns less outside the block must miss the margin
host-slack-bad:
	@mkdir -p $(CHECKS)
	! HOST_LIBS="$(CORNER_LIBS_slow)" HOST_SPEF=$(DOUT_SPEF_slow) HOST_CORNER=slow HOST_CASE=tests/cases/host_slack_tight.tcl \
	    $(HOST_RUN) > $(CHECKS)/host_slack_bad.log 2>&1
	grep -q "^FAIL host slow setup to ports: .* under 0.15 ns" $(CHECKS)/host_slack_bad.log
	@echo "host-slack-bad: the tightened outputs failed as expected"

# ------------------------------------------------------------------------------
# Cell area by kind and by unit
# ------------------------------------------------------------------------------

# The basis is the floorplan database that the outline is sized from, split
# by unit with the logic of a hierarchical synthesis
# (make -f flow/flow.mk synth-hierarchy). The routed table is read on the
# final database.
AREA_BASIS_ODB  ?= $(CHECKS_RESULTS)/2_1_floorplan.odb
AREA_HIERARCHY  ?= build/flow/reports/ihp-sg13g2/yorktona_hme/hierarchy/synth_stat.txt
AREA_ROUTED_ODB ?= $(CHECKS_RESULTS)/6_final.odb
AREA_RUN         = openroad -no_init -no_splash -threads 2 -exit scripts/area_report.tcl

area-basis:
	@mkdir -p $(CHECKS)
	AREA_ODB=$(AREA_BASIS_ODB) AREA_STAGE=basis AREA_HIERARCHY=$(AREA_HIERARCHY) \
	    AREA_TABLE=$(CHECKS)/area_basis.txt $(AREA_RUN) > $(CHECKS)/area_basis.log 2>&1 \
	    || { grep "^FAIL" $(CHECKS)/area_basis.log || tail -5 $(CHECKS)/area_basis.log; exit 1; }
	@cat $(CHECKS)/area_basis.txt

area-routed:
	@mkdir -p $(CHECKS)
	AREA_ODB=$(AREA_ROUTED_ODB) AREA_STAGE=routed \
	    AREA_TABLE=$(CHECKS)/area_routed.txt $(AREA_RUN) > $(CHECKS)/area_routed.log 2>&1 \
	    || { grep "^FAIL" $(CHECKS)/area_routed.log || tail -5 $(CHECKS)/area_routed.log; exit 1; }
	@cat $(CHECKS)/area_routed.txt

# A foreign cell and a buffer of no flow step must fail, and so must a
# database that is not there
area-report-bad:
	@mkdir -p $(CHECKS)
	@test -f $(AREA_ROUTED_ODB) || { echo "area-report-bad: missing $(AREA_ROUTED_ODB)"; exit 1; }
	! AREA_ODB=$(AREA_ROUTED_ODB) AREA_STAGE=routed AREA_DAMAGE=tests/cases/area_foreign.tcl \
	    $(AREA_RUN) > $(CHECKS)/area_foreign.log 2>&1
	grep -q "^FAIL area: not a kit cell .*: 2 of .*u_result.foreign_copy (foreign_sdff), spare_buffer_0 (sg13g2_buf_4)" \
	    $(CHECKS)/area_foreign.log
	! AREA_ODB=$(CHECKS)/no_such.odb AREA_STAGE=routed $(AREA_RUN) > $(CHECKS)/area_missing.log 2>&1
	grep -q "^FAIL area: no database" $(CHECKS)/area_missing.log
	@echo "area-report-bad: the unclassable cells and the missing database failed as expected"
