export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
export TMPDIR ?= /tmp

PORT_SDC ?= $(CURDIR)/constraints/ifp_port.sdc
TOP_SDC ?= $(CURDIR)/constraints/oita_ifp.sdc

# The platform sets DONT_USE_CELLS after the design's configuration, so the list is given here.
# DFFHQx4 has no scan twin, and SDF* stays usable so that the resizer can size scan flops.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  PORT_SDC=$(PORT_SDC) TOP_SDC=$(TOP_SDC)
PORT = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ifp_port/config.mk
TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/oita_ifp/config.mk

PORT_WORK = $(CURDIR)/build/flow/ifp_port
TOP_WORK = $(CURDIR)/build/flow/oita_ifp
PORT_RESULTS = $(PORT_WORK)/results/asap7/ifp_port/base
TOP_RESULTS = $(TOP_WORK)/results/asap7/oita_ifp/base

FLOORPLAN = openroad -python -exit $(CURDIR)/flow/floorplan.py
CHECK_FLOORPLAN = openroad -python -exit $(CURDIR)/scripts/check_floorplan.py

RTL = $(sort $(wildcard rtl/*.sv))
PORT_SETTINGS = flow/common.mk flow/ifp_port/config.mk
TOP_SETTINGS = flow/common.mk flow/oita_ifp/config.mk

# stages
# Every flow stage is a phony target that hands its command to flow/stage.py. The script runs it
# unless its last finished run had the same command, upstream stages, tools and input contents.
# Dates play no part, because every checkout gives the sources new ones.
STAGE = python3 $(CURDIR)/flow/stage.py
quote = '$(subst ','\'',$1)'

# $(call stage,OUTPUTS,INPUTS,COMMAND) for the stage named by the target, whose prerequisites
# are its upstream stages
stage = $(STAGE) $@ $(if $^,--after $^) --output $1 --input $2 --overrides $(call quote,$(MAKEOVERRIDES)) \
  -- $(call quote,$3)

# partition
.PHONY: ifp_port.synth ifp_port.floorplan ifp_port.global_place ifp_port.place ifp_port.abstract
.PHONY: synth-ifp_port floorplan-ifp_port place-ifp_port abstract-ifp_port ci-flow

# The flow's synthesis target follows file dates, so its results are removed first.
ifp_port.synth:
	+@$(call stage,$(PORT_RESULTS)/1_synth.odb,$(RTL) $(PORT_SETTINGS) $(PORT_SDC), \
	  mkdir -p $(PORT_WORK) && $(PORT) clean_synth && $(PORT) synth)

PORT_FLOORPLAN_HOOKS = $(addprefix flow/scripts/,scan_swap.tcl macro_place.tcl tapcell.tcl pdn_port.tcl)

ifp_port.floorplan: ifp_port.synth
	+@$(call stage,$(PORT_WORK)/floorplan/floorplan.mk $(PORT_RESULTS)/2_floorplan.odb, \
	  flow/floorplan.py $(PORT_FLOORPLAN_HOOKS) $(PORT_SETTINGS) $(PORT_SDC), \
	  $(FLOORPLAN) --level ifp_port --db $(PORT_RESULTS)/1_synth.odb --out $(PORT_WORK)/floorplan && \
	  $(PORT) do-floorplan)

# Global placement is a stage of its own, where continuous integration stops.
ifp_port.global_place: ifp_port.floorplan
	+@$(call stage,$(PORT_RESULTS)/3_3_place_gp.odb, \
	  $(addprefix flow/scripts/,pin_place.tcl port_global_place.tcl scan_stitch.tcl) $(PORT_SETTINGS), \
	  $(PORT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

ifp_port.place: ifp_port.global_place
	+@$(call stage,$(PORT_RESULTS)/3_place.odb,flow/scripts/global_connect.tcl $(PORT_SETTINGS), \
	  $(PORT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# The timing views are written in one session a corner, because with both corners loaded the
# fast view gets the slow clock-to-output.
ABSTRACT = $(PORT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl ABSTRACT_SOURCE=3_place WRITE_VIEWS=1

ifp_port.abstract: ifp_port.place
	+@$(call stage,$(addprefix $(PORT_RESULTS)/ifp_port,.lef _slow.lib _fast.lib), \
	  flow/scripts/abstract.tcl $(PORT_SETTINGS) $(PORT_SDC), \
	  $(ABSTRACT) CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow && \
	  $(ABSTRACT) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast)

synth-ifp_port: ifp_port.synth

floorplan-ifp_port: ifp_port.floorplan

place-ifp_port: ifp_port.place
	$(PORT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=3_timing \
	  TIMING_DB=3_place.odb
	$(CHECK_FLOORPLAN) --level ifp_port --work $(PORT_WORK) --db $(PORT_RESULTS)/3_place.odb

abstract-ifp_port: ifp_port.abstract

# continuous integration: the partition through global placement
ci-flow: ifp_port.global_place
	$(PORT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=3_check \
	  CHECK_DB=3_3_place_gp.odb
	$(CHECK_FLOORPLAN) --level ifp_port --work $(PORT_WORK) --db $(PORT_RESULTS)/3_3_place_gp.odb

# partition clock tree, routing and hand-off views
.PHONY: ifp_port.cts ifp_port.route ifp_port.final ifp_port.eco ifp_port.views
.PHONY: cts-ifp_port route-ifp_port final-ifp_port eco-ifp_port views-ifp_port

PORT_CTS_HOOKS = $(addprefix flow/scripts/,cts_port_setup.tcl cts_port_repair.tcl)

ifp_port.cts: ifp_port.place
	+@$(call stage,$(PORT_RESULTS)/4_cts.odb,$(PORT_CTS_HOOKS) $(PORT_SETTINGS) $(PORT_SDC),$(PORT) do-cts)

ifp_port.route: ifp_port.cts
	+@$(call stage,$(PORT_RESULTS)/5_route.odb,$(PORT_SETTINGS),$(PORT) do-route)

ifp_port.final: ifp_port.route
	+@$(call stage,$(PORT_RESULTS)/6_final.gds,$(PORT_SETTINGS),$(PORT) do-finish && $(PORT) do-gds)

# scan_shift hold round on the routed partition, kept as the flow variant eco
PORT_ECO = $(PORT) FLOW_VARIANT=eco
PORT_ECO_RESULTS = $(PORT_WORK)/results/asap7/ifp_port/eco

ifp_port.eco: ifp_port.final
	+@$(call stage,$(PORT_ECO_RESULTS)/6_final.gds,flow/scripts/eco_port_hold.tcl $(PORT_SETTINGS) $(PORT_SDC), \
	  $(PORT_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_port_hold.tcl RUN_LOG_NAME_STEM=6_eco \
	    ECO_SOURCE=$(PORT_RESULTS)/6_final.odb && \
	  $(PORT_ECO) do-6_report do-gds)

# The routed views replace those of the placed abstract, one session a corner, and are copied to
# where the top looks for them. They come after the abstract, which would otherwise overwrite them.
VIEWS = $(PORT_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl ABSTRACT_SOURCE=6_final WRITE_VIEWS=1

ifp_port.views: ifp_port.eco ifp_port.abstract
	+@$(call stage,$(PORT_RESULTS)/ifp_port_typ.lib,flow/scripts/abstract.tcl $(PORT_SETTINGS) $(PORT_SDC), \
	  $(VIEWS) CORNERS=slow RUN_LOG_NAME_STEM=views_slow && \
	  $(VIEWS) CORNERS=typ RUN_LOG_NAME_STEM=views_typ && \
	  $(VIEWS) CORNERS=fast RUN_LOG_NAME_STEM=views_fast && \
	  cp $(addprefix $(PORT_ECO_RESULTS)/ifp_port,.lef _slow.lib _fast.lib _typ.lib) $(PORT_RESULTS)/)

cts-ifp_port: ifp_port.cts

route-ifp_port: ifp_port.route

final-ifp_port: ifp_port.final

eco-ifp_port: ifp_port.eco

views-ifp_port: ifp_port.views

# model, bench and the project's own checks
.PHONY: cases bench mux-pulse four-state ci

cases:
	python3 model/gen_cases.py

bench:
	signoff run signoff/oita_ifp.toml --only lock,design,bench --out build/signoff/oita_ifp_bench

mux-pulse:
	checks/mux_pulse.sh

four-state:
	checks/four_state.sh

ci:
	checks/ci.sh

# top, with ifp_port as a black box in synthesis and its abstract from floorplan on
.PHONY: oita_ifp.synth oita_ifp.floorplan oita_ifp.place synth-oita_ifp floorplan-oita_ifp place-oita_ifp

oita_ifp.synth:
	+@$(call stage,$(TOP_RESULTS)/1_2_yosys.v, \
	  $(RTL) flow/scripts/synth_blackboxes.tcl $(TOP_SETTINGS) $(TOP_SDC), \
	  mkdir -p $(TOP_WORK) && $(TOP) clean_synth && $(TOP) $(TOP_RESULTS)/1_2_yosys.v)

# The netlist's database is written here, since it is the first to read the partition's LEF.
TOP_FLOORPLAN_HOOKS = $(addprefix flow/scripts/,scan_swap.tcl macro_place.tcl tapcell.tcl clock_cells.tcl pdn_top.tcl)

oita_ifp.floorplan: oita_ifp.synth ifp_port.abstract
	+@$(call stage,$(TOP_RESULTS)/1_synth.odb $(TOP_WORK)/floorplan/floorplan.mk $(TOP_RESULTS)/2_floorplan.odb, \
	  flow/floorplan.py $(TOP_FLOORPLAN_HOOKS) $(TOP_SETTINGS) $(TOP_SDC), \
	  $(TOP) do-1_synth && \
	  $(FLOORPLAN) --level oita_ifp --db $(TOP_RESULTS)/1_synth.odb --out $(TOP_WORK)/floorplan && \
	  $(TOP) do-floorplan)

TOP_PLACE_HOOKS = $(addprefix flow/scripts/,pin_place.tcl global_connect.tcl top_constraints.tcl \
  top_place_repair.tcl scan_stitch.tcl top_global_place.tcl)

oita_ifp.place: oita_ifp.floorplan
	+@$(call stage,$(TOP_RESULTS)/3_place.odb,$(TOP_PLACE_HOOKS) $(TOP_SETTINGS) $(TOP_SDC),$(TOP) do-place)

synth-oita_ifp: oita_ifp.synth

floorplan-oita_ifp: oita_ifp.floorplan

place-oita_ifp: oita_ifp.place
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=3_timing \
	  TIMING_DB=3_place.odb
	$(CHECK_FLOORPLAN) --level oita_ifp --work $(TOP_WORK) --db $(TOP_RESULTS)/3_place.odb

# top clock tree, routing and layout, on the partition's routed views
.PHONY: oita_ifp.cts oita_ifp.grt oita_ifp.route oita_ifp.final oita_ifp.eco oita_ifp.eco2 oita_ifp.eco3 oita_ifp.eco4
.PHONY: cts-oita_ifp route-oita_ifp final-oita_ifp eco-oita_ifp

TOP_CTS_HOOKS = $(addprefix flow/scripts/,top_constraints.tcl cts_top_setup.tcl cts_top_repair.tcl clock_branch.tcl)

# After the tree, setup and hold are repaired in each mode in a session of its own, then every
# mode is checked again. 25G comes last, because hold repaired in the other modes, where setup
# has room, cost 25G 138 ps of setup on the tod inputs when it came first (run 19).
MODE_REPAIR = $(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_repair.tcl

# $(call mode_repair,DATABASE,LOG PREFIX)
mode_repair = for mode in func_10g scan_shift func_25g; do \
    $(MODE_REPAIR) MODE_DB=$1 REPAIR_MODE=$$mode REPAIR_ACTION=repair RUN_LOG_NAME_STEM=$2_repair_$$mode || exit 1; \
  done && \
  for mode in func_25g func_10g scan_shift; do \
    $(MODE_REPAIR) MODE_DB=$1 REPAIR_MODE=$$mode REPAIR_ACTION=check RUN_LOG_NAME_STEM=$2_check_$$mode || exit 1; \
  done

oita_ifp.cts: oita_ifp.place ifp_port.views
	+@$(call stage,$(TOP_RESULTS)/4_cts.odb, \
	  $(TOP_CTS_HOOKS) flow/scripts/mode_repair.tcl flow/scripts/boundary_hold.tcl $(TOP_SETTINGS) $(TOP_SDC), \
	  $(TOP) do-cts && $(call mode_repair,4_cts.odb,4))

# Global routing repairs in the flow's mode, then each mode is repaired and checked again as
# after the tree, before detailed routing starts.
oita_ifp.grt: oita_ifp.cts
	+@$(call stage,$(TOP_RESULTS)/5_1_grt.odb,flow/scripts/mode_repair.tcl flow/scripts/boundary_hold.tcl \
	  $(TOP_SETTINGS) $(TOP_SDC), \
	  $(TOP) do-grt && $(call mode_repair,5_1_grt.odb,5))

oita_ifp.route: oita_ifp.grt
	+@$(call stage,$(TOP_RESULTS)/5_route.odb,$(TOP_SETTINGS), \
	  $(TOP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

oita_ifp.final: oita_ifp.route ifp_port.eco
	+@$(call stage,$(TOP_RESULTS)/6_final.gds,$(TOP_SETTINGS),$(TOP) do-finish && $(TOP) do-gds)

# ECO rounds on the routed top, one session a mode with the others' edits kept, then one
# session that routes the touched nets, kept as the flow variant eco. A second pass starts from
# the first one's routed layout, whose parasitics then cover the nets that the first pass made
# (the first pass's estimate of them left 9 ps of setup and 5 ps of hold, run 21), and is kept
# as the flow variant eco2. A third pass, eco3, repairs on the second one's routed layout in the
# same way: on the release layout the first pass's route was done anew for every net (DRT-1231,
# below), which moved 25G setup from +6.0 to -27.2 ps, and sign-off found -13.2 ps after the
# second (run 23).
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/oita_ifp/eco
TOP_ECO2_RESULTS = $(TOP_WORK)/results/asap7/oita_ifp/eco2
TOP_ECO3_RESULTS = $(TOP_WORK)/results/asap7/oita_ifp/eco3
TOP_ECO4_RESULTS = $(TOP_WORK)/results/asap7/oita_ifp/eco4
# The third pass's own steps (eco_top_last.tcl) run ahead of the ECO session that it then sources.
# Its setup margin is 25 ps: sign-off's extraction read 18.5 ps less than the second pass's own
# estimate on the release layout (+5.3 ps, sign-off -13.2 ps, run 23), and 16.1 ps less than the
# third pass's at 5 ps of margin (+5.3 ps, sign-off -10.8 ps, run 24).
top_eco_args = run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(or $1,eco_top.tcl) ECO_HOLD_MARGIN=5 ECO_SETUP_MARGIN=$(or $2,5)
TOP_ECO_INPUTS = $(addprefix flow/scripts/,eco_top.tcl clock_branch.tcl boundary_hold.tcl) $(TOP_SETTINGS) $(TOP_SDC)

# $(call top_eco,VARIANT,SOURCE DATABASE[,SESSION SCRIPT,SETUP MARGIN])
# The route session keeps the wires of untouched nets. Where the detailed router stops it with
# DRT-1231 (a pin without an access point, seen on the release layout's first pass), it runs once
# more with every net routed anew; any other failure stops the stage.
top_eco = mkdir -p $(TOP_WORK)/results/asap7/oita_ifp/$1 && \
  rm -f $(TOP_WORK)/results/asap7/oita_ifp/$1/6_eco_work.odb && \
  for mode in func_10g scan_shift func_25g; do \
    $(TOP) FLOW_VARIANT=$1 $(call top_eco_args,$3,$4) ECO_SOURCE=$2 ECO_ACTION=repair REPAIR_MODE=$$mode \
      RUN_LOG_NAME_STEM=6_eco_$$mode || exit 1; \
  done && \
  { $(TOP) FLOW_VARIANT=$1 $(call top_eco_args,$3,$4) ECO_SOURCE=$2 ECO_ACTION=route RUN_LOG_NAME_STEM=6_eco_route || \
    { grep -q "DRT-1231" $(TOP_WORK)/logs/asap7/oita_ifp/$1/6_eco_route.log && \
      $(TOP) FLOW_VARIANT=$1 $(call top_eco_args,$3,$4) ECO_SOURCE=$2 ECO_ACTION=route ECO_FULL_ROUTE=1 \
        RUN_LOG_NAME_STEM=6_eco_route_full; }; } && \
  $(TOP) FLOW_VARIANT=$1 do-6_report do-gds

oita_ifp.eco: oita_ifp.final
	+@$(call stage,$(TOP_ECO_RESULTS)/6_final.gds,$(TOP_ECO_INPUTS),$(call top_eco,eco,$(TOP_RESULTS)/6_final.odb))

oita_ifp.eco2: oita_ifp.eco
	+@$(call stage,$(TOP_ECO2_RESULTS)/6_final.gds,$(TOP_ECO_INPUTS),$(call top_eco,eco2,$(TOP_ECO_RESULTS)/6_final.odb))

oita_ifp.eco3: oita_ifp.eco2
	+@$(call stage,$(TOP_ECO3_RESULTS)/6_final.gds,$(TOP_ECO_INPUTS) flow/scripts/eco_top_last.tcl, \
	  $(call top_eco,eco3,$(TOP_ECO2_RESULTS)/6_final.odb,eco_top_last.tcl,25))

# The tod registers' leaf buffer takes its LVT twin on the third pass's routed layout, with every
# wire kept, as the flow variant eco4 (flow/scripts/eco_top_tod.tcl gives the reason).
oita_ifp.eco4: oita_ifp.eco3
	+@$(call stage,$(TOP_ECO4_RESULTS)/6_final.gds,flow/scripts/eco_top_tod.tcl $(TOP_SETTINGS), \
	  mkdir -p $(TOP_ECO4_RESULTS) && \
	  $(TOP) FLOW_VARIANT=eco4 run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_top_tod.tcl \
	    ECO_SOURCE=$(TOP_ECO3_RESULTS)/6_1_fill.odb RUN_LOG_NAME_STEM=6_eco_tod && \
	  $(TOP) FLOW_VARIANT=eco4 do-6_report do-gds)

cts-oita_ifp: oita_ifp.cts

route-oita_ifp: oita_ifp.route

final-oita_ifp: oita_ifp.final

eco-oita_ifp: oita_ifp.eco4

# every level to GDS, then sign-off and the project's own checks
# Under make -n the sign-off script only says which of its steps would run.
.PHONY: layout signoff handoff

layout: ifp_port.views oita_ifp.eco4

signoff: layout
	+checks/signoff_all.sh

# hand-off views of both levels
# PORT_FINAL and TOP_FINAL can point at a copy of the final results, to build the views apart
# from the flow.
.PHONY: handoff-views pin-order

HANDOFF = $(CURDIR)/build/handoff
HANDOFF_MODES = func_25g func_10g scan_shift
HANDOFF_CORNERS = slow typ fast
PORT_FINAL = $(PORT_ECO_RESULTS)
TOP_FINAL = $(TOP_ECO4_RESULTS)
PORT_HANDOFF = $(HANDOFF)/ifp_port
TOP_HANDOFF = $(HANDOFF)/oita_ifp

handoff_files = $(addprefix $(HANDOFF)/$1/$1,.odb .gds .v .spef .lef \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc $(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).lib)))
corner_of = $(lastword $(subst _, ,$1))
mode_of = $(patsubst %_$(call corner_of,$1),%,$1)

# The views are built in a second make, once the layout is complete, so that the final results
# exist when their rules are read. Its rules follow file dates, so the folder is emptied first.
.PHONY: handoff.views

# Final results from outside the flow count by their content.
HANDOFF_COPIES = $(foreach final,$(filter-out $(PORT_ECO_RESULTS) $(TOP_ECO4_RESULTS),$(PORT_FINAL) $(TOP_FINAL)), \
  $(addprefix $(final)/6_final,.odb .gds .v .spef))
HANDOFF_INPUTS = $(addprefix flow/scripts/handoff_,lef.tcl liberty.tcl constraints.tcl) checks/handoff_files.sh \
  $(PORT_SETTINGS) $(TOP_SETTINGS) $(PORT_SDC) $(TOP_SDC) $(HANDOFF_COPIES)

handoff.views: ifp_port.views oita_ifp.eco4
	+@$(call stage,$(HANDOFF),$(HANDOFF_INPUTS), \
	  rm -rf $(HANDOFF) && \
	  $(MAKE) --no-print-directory handoff-views PORT_FINAL=$(PORT_FINAL) TOP_FINAL=$(TOP_FINAL))

handoff: handoff.views

handoff-views: $(call handoff_files,ifp_port) $(call handoff_files,oita_ifp)
	checks/handoff_files.sh $(HANDOFF)

# partition views
$(PORT_HANDOFF)/ifp_port.%: $(PORT_FINAL)/6_final.%
	mkdir -p $(@D)
	cp $< $@

$(PORT_HANDOFF)/ifp_port.lef: $(PORT_FINAL)/6_final.odb flow/scripts/handoff_lef.tcl
	mkdir -p $(@D)
	$(PORT_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_lef.tcl RUN_LOG_NAME_STEM=handoff_lef \
	  HANDOFF_SOURCE=$(PORT_FINAL) HANDOFF_VIEW=$@

$(PORT_HANDOFF)/ifp_port_%.lib: $(addprefix $(PORT_FINAL)/6_final,.odb .spef) flow/scripts/handoff_liberty.tcl $(PORT_SDC)
	mkdir -p $(@D)
	$(PORT_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_liberty.tcl RUN_LOG_NAME_STEM=handoff_$* \
	  HANDOFF_SOURCE=$(PORT_FINAL) HANDOFF_VIEW=$@ WRITE_VIEWS=1 \
	  SIGNOFF_MODE=$(call mode_of,$*) CORNERS=$(call corner_of,$*)

$(PORT_HANDOFF)/ifp_port_%.sdc: $(addprefix $(PORT_FINAL)/6_final,.odb .spef) flow/scripts/handoff_constraints.tcl $(PORT_SDC)
	mkdir -p $(@D)
	$(PORT_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_constraints.tcl RUN_LOG_NAME_STEM=handoff_$* \
	  HANDOFF_SOURCE=$(PORT_FINAL) HANDOFF_VIEW=$@ SIGNOFF_MODE=$*

# top views, each timed with the partition's view of the same mode
$(TOP_HANDOFF)/oita_ifp.%: $(TOP_FINAL)/6_final.%
	mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/oita_ifp.lef: $(TOP_FINAL)/6_final.odb flow/scripts/handoff_lef.tcl
	mkdir -p $(@D)
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_lef.tcl RUN_LOG_NAME_STEM=handoff_lef \
	  HANDOFF_SOURCE=$(TOP_FINAL) HANDOFF_VIEW=$@

# Only the session's own corner is read, so each list gets the partition's view of that corner.
# The top's configuration has no typical corner, and the platform's list for it is named here.
$(TOP_HANDOFF)/oita_ifp_%.lib: $(addprefix $(TOP_FINAL)/6_final,.odb .spef) $(PORT_HANDOFF)/ifp_port_%.lib \
  flow/scripts/handoff_liberty.tcl $(TOP_SDC)
	mkdir -p $(@D)
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_liberty.tcl RUN_LOG_NAME_STEM=handoff_$* \
	  HANDOFF_SOURCE=$(TOP_FINAL) HANDOFF_VIEW=$@ WRITE_VIEWS=1 \
	  SIGNOFF_MODE=$(call mode_of,$*) CORNERS=$(call corner_of,$*) \
	  PARTITION_SLOW_LIBS=$(PORT_HANDOFF)/ifp_port_$*.lib PARTITION_FAST_LIBS=$(PORT_HANDOFF)/ifp_port_$*.lib \
	  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(PORT_HANDOFF)/ifp_port_$*.lib'

$(TOP_HANDOFF)/oita_ifp_%.sdc: $(addprefix $(TOP_FINAL)/6_final,.odb .spef) \
  $(PORT_HANDOFF)/ifp_port_%_slow.lib $(PORT_HANDOFF)/ifp_port_%_fast.lib flow/scripts/handoff_constraints.tcl $(TOP_SDC)
	mkdir -p $(@D)
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_constraints.tcl RUN_LOG_NAME_STEM=handoff_$* \
	  HANDOFF_SOURCE=$(TOP_FINAL) HANDOFF_VIEW=$@ SIGNOFF_MODE=$* \
	  PARTITION_SLOW_LIBS=$(PORT_HANDOFF)/ifp_port_$*_slow.lib PARTITION_FAST_LIBS=$(PORT_HANDOFF)/ifp_port_$*_fast.lib

# pin order of both levels, from the hand-off LEF
pin-order: $(PORT_HANDOFF)/ifp_port.lef $(TOP_HANDOFF)/oita_ifp.lef
	python3 scripts/pin_order.py --lef $(PORT_HANDOFF)/ifp_port.lef --out doc/pin_order_ifp_port.rst
	python3 scripts/pin_order.py --lef $(TOP_HANDOFF)/oita_ifp.lef --out doc/pin_order_oita_ifp.rst

# trial global route and trial trees on the placed top, to judge a change before the real stages
.PHONY: grt-probe-oita_ifp cts-probe-oita_ifp
CTS_PROBE_ARGS ?=
CTS_PROBE_NAME ?= base
CTS_PROBE_CLOCK_WIRE ?=

grt-probe-oita_ifp:
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/grt_probe.tcl RUN_LOG_NAME_STEM=grt_probe PROBE_DB=3_place.odb
	openroad -python -exit scripts/congestion_picture.py --db $(TOP_RESULTS)/3_place.odb \
	  --guides $(TOP_WORK)/reports/asap7/oita_ifp/base/probe/route.guide \
	  --out $(TOP_WORK)/reports/asap7/oita_ifp/base/probe/congestion.png

cts-probe-oita_ifp:
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/cts_probe.tcl RUN_LOG_NAME_STEM=cts_probe_$(CTS_PROBE_NAME) \
	  CTS_PROBE_ARGS='$(CTS_PROBE_ARGS)' CTS_PROBE_NAME=$(CTS_PROBE_NAME) \
	  CTS_PROBE_CLOCK_WIRE=$(CTS_PROBE_CLOCK_WIRE)
