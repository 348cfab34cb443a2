FLOW_HOME ?= /opt/orfs/flow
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
SETTINGS = flow/common.mk flow/ifp_port/config.mk flow/oita_ifp/config.mk
FLOORPLAN_HOOKS = $(SETTINGS) $(addprefix flow/scripts/,scan_swap.tcl macro_place.tcl tapcell.tcl \
  clock_cells.tcl pdn_port.tcl pdn_top.tcl)
PLACE_HOOKS = $(addprefix flow/scripts/,pin_place.tcl global_connect.tcl)

.PHONY: synth-ifp_port floorplan-ifp_port place-ifp_port abstract-ifp_port
.PHONY: synth-oita_ifp floorplan-oita_ifp place-oita_ifp ci-flow FORCE

FORCE:

# partition
# The flow decides whether synthesis is stale, and later stages follow the databases' dates.
synth-ifp_port: $(PORT_RESULTS)/1_synth.odb

$(PORT_RESULTS)/1_synth.odb: FORCE
	mkdir -p $(PORT_WORK)
	$(PORT) synth

$(PORT_WORK)/floorplan/floorplan.mk: $(PORT_RESULTS)/1_synth.odb flow/floorplan.py
	$(FLOORPLAN) --level ifp_port --db $< --out $(dir $@)

$(PORT_RESULTS)/2_floorplan.odb: $(PORT_WORK)/floorplan/floorplan.mk $(FLOORPLAN_HOOKS) $(PORT_SDC)
	$(PORT) do-floorplan

floorplan-ifp_port: $(PORT_RESULTS)/2_floorplan.odb

$(PORT_RESULTS)/3_place.odb: $(PORT_RESULTS)/2_floorplan.odb $(PLACE_HOOKS)
	$(PORT) do-place

place-ifp_port: $(PORT_RESULTS)/3_place.odb
	$(PORT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=3_timing \
	  TIMING_DB=3_place.odb
	$(CHECK_FLOORPLAN) --level ifp_port --work $(PORT_WORK) --db $<

# The timing views are written in one session a corner, because with both corners loaded the
# fast view gets the slow clock-to-output.
ABSTRACT = $(PORT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl ABSTRACT_SOURCE=3_place WRITE_VIEWS=1

$(PORT_RESULTS)/ifp_port.lef: $(PORT_RESULTS)/3_place.odb flow/scripts/abstract.tcl $(PORT_SDC)
	$(ABSTRACT) CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow
	$(ABSTRACT) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast

abstract-ifp_port: $(PORT_RESULTS)/ifp_port.lef

# top, with ifp_port as a black box in synthesis and its abstract from floorplan on
synth-oita_ifp:
	mkdir -p $(TOP_WORK)
	$(TOP) $(TOP_RESULTS)/1_2_yosys.v

$(TOP_RESULTS)/1_synth.odb: $(PORT_RESULTS)/ifp_port.lef FORCE
	mkdir -p $(TOP_WORK)
	$(TOP) synth

$(TOP_WORK)/floorplan/floorplan.mk: $(TOP_RESULTS)/1_synth.odb flow/floorplan.py
	$(FLOORPLAN) --level oita_ifp --db $< --out $(dir $@)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_WORK)/floorplan/floorplan.mk $(FLOORPLAN_HOOKS) $(TOP_SDC)
	$(TOP) do-floorplan

floorplan-oita_ifp: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(PLACE_HOOKS)
	$(TOP) do-place

place-oita_ifp: $(TOP_RESULTS)/3_place.odb
	$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=3_timing \
	  TIMING_DB=3_place.odb
	$(CHECK_FLOORPLAN) --level oita_ifp --work $(TOP_WORK) --db $<

# continuous integration: the partition through global placement
ci-flow: $(PORT_RESULTS)/2_floorplan.odb
	$(PORT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(PORT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=3_check \
	  CHECK_DB=3_3_place_gp.odb
	$(CHECK_FLOORPLAN) --level ifp_port --work $(PORT_WORK) --db $(PORT_RESULTS)/3_3_place_gp.odb

# partition clock tree, routing and hand-off views
.PHONY: cts-ifp_port route-ifp_port final-ifp_port eco-ifp_port views-ifp_port

PORT_CTS_HOOKS = $(addprefix flow/scripts/,cts_port_setup.tcl cts_port_repair.tcl)

$(PORT_RESULTS)/4_cts.odb: $(PORT_RESULTS)/3_place.odb $(PORT_CTS_HOOKS)
	$(PORT) do-cts

cts-ifp_port: $(PORT_RESULTS)/4_cts.odb

$(PORT_RESULTS)/5_route.odb: $(PORT_RESULTS)/4_cts.odb
	$(PORT) do-route

route-ifp_port: $(PORT_RESULTS)/5_route.odb

$(PORT_RESULTS)/6_final.gds: $(PORT_RESULTS)/5_route.odb
	$(PORT) do-finish
	$(PORT) do-gds

final-ifp_port: $(PORT_RESULTS)/6_final.gds

# scan_shift hold round on the routed partition, kept as the flow variant eco
PORT_ECO = $(PORT) FLOW_VARIANT=eco
PORT_ECO_RESULTS = $(PORT_WORK)/results/asap7/ifp_port/eco

$(PORT_ECO_RESULTS)/6_final.gds: $(PORT_RESULTS)/6_final.gds flow/scripts/eco_port_hold.tcl $(PORT_SDC)
	$(PORT_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_port_hold.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SOURCE=$(PORT_RESULTS)/6_final.odb
	$(PORT_ECO) do-6_report do-gds

eco-ifp_port: $(PORT_ECO_RESULTS)/6_final.gds

# The routed views replace those of the placed abstract, one session a corner, and are copied to
# where the top looks for them.
VIEWS = $(PORT_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl ABSTRACT_SOURCE=6_final WRITE_VIEWS=1

$(PORT_RESULTS)/ifp_port_typ.lib: $(PORT_ECO_RESULTS)/6_final.gds flow/scripts/abstract.tcl $(PORT_SDC)
	$(VIEWS) CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(VIEWS) CORNERS=typ RUN_LOG_NAME_STEM=views_typ
	$(VIEWS) CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	cp $(addprefix $(PORT_ECO_RESULTS)/ifp_port,.lef _slow.lib _fast.lib) $(PORT_RESULTS)/
	cp $(PORT_ECO_RESULTS)/ifp_port_typ.lib $@

views-ifp_port: $(PORT_RESULTS)/ifp_port_typ.lib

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

# top clock tree, routing and layout
.PHONY: cts-oita_ifp route-oita_ifp final-oita_ifp eco-oita_ifp

$(TOP_RESULTS)/3_place.odb: $(addprefix flow/scripts/,top_constraints.tcl top_place_repair.tcl scan_stitch.tcl top_global_place.tcl)

TOP_CTS_HOOKS = $(addprefix flow/scripts/,top_constraints.tcl cts_top_setup.tcl cts_top_repair.tcl clock_branch.tcl)

# After the tree, setup and hold are repaired in each mode in a session of its own, then every
# mode is checked again. 25G comes last, because hold repaired in the other modes, where setup
# has room, cost 25G 138 ps of setup on the tod inputs when it came first (run 19).
MODE_REPAIR = $(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_repair.tcl

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CTS_HOOKS) flow/scripts/mode_repair.tcl $(TOP_SDC)
	$(TOP) do-cts
	for mode in func_10g scan_shift func_25g; do \
	  $(MODE_REPAIR) MODE_DB=4_cts.odb REPAIR_MODE=$$mode REPAIR_ACTION=repair RUN_LOG_NAME_STEM=4_repair_$$mode || exit 1; \
	done
	for mode in func_25g func_10g scan_shift; do \
	  $(MODE_REPAIR) MODE_DB=4_cts.odb REPAIR_MODE=$$mode REPAIR_ACTION=check RUN_LOG_NAME_STEM=4_check_$$mode || exit 1; \
	done

cts-oita_ifp: $(TOP_RESULTS)/4_cts.odb

# Global routing repairs in the flow's mode, then each mode is repaired and checked again as
# after the tree, before detailed routing starts.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP) do-grt
	for mode in func_10g scan_shift func_25g; do \
	  $(MODE_REPAIR) MODE_DB=5_1_grt.odb REPAIR_MODE=$$mode REPAIR_ACTION=repair RUN_LOG_NAME_STEM=5_repair_$$mode || exit 1; \
	done
	for mode in func_25g func_10g scan_shift; do \
	  $(MODE_REPAIR) MODE_DB=5_1_grt.odb REPAIR_MODE=$$mode REPAIR_ACTION=check RUN_LOG_NAME_STEM=5_check_$$mode || exit 1; \
	done

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route-oita_ifp: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(PORT_ECO_RESULTS)/6_final.gds
	$(TOP) do-finish
	$(TOP) do-gds

final-oita_ifp: $(TOP_RESULTS)/6_final.gds

# ECO rounds on the routed top, one session a mode with the others' edits kept, then one
# session that routes the touched nets, kept as the flow variant eco. A second pass starts from
# the first one's routed layout, whose parasitics then cover the nets that the first pass made
# (the first pass's estimate of them left 9 ps of setup and 5 ps of hold, run 21), and is kept
# as the flow variant eco2.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/oita_ifp/eco
TOP_ECO2_RESULTS = $(TOP_WORK)/results/asap7/oita_ifp/eco2
TOP_ECO_ARGS = run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_top.tcl ECO_HOLD_MARGIN=5 ECO_SETUP_MARGIN=5

# $(call top_eco,VARIANT,SOURCE DATABASE)
define top_eco
	mkdir -p $(@D)
	rm -f $(@D)/6_eco_work.odb
	for mode in func_10g scan_shift func_25g; do \
	  $(TOP) FLOW_VARIANT=$1 $(TOP_ECO_ARGS) ECO_SOURCE=$2 ECO_ACTION=repair REPAIR_MODE=$$mode \
	    RUN_LOG_NAME_STEM=6_eco_$$mode || exit 1; \
	done
	$(TOP) FLOW_VARIANT=$1 $(TOP_ECO_ARGS) ECO_SOURCE=$2 ECO_ACTION=route RUN_LOG_NAME_STEM=6_eco_route
	$(TOP) FLOW_VARIANT=$1 do-6_report do-gds
endef

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.gds flow/scripts/eco_top.tcl $(TOP_SDC)
	$(call top_eco,eco,$(TOP_RESULTS)/6_final.odb)

$(TOP_ECO2_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.gds flow/scripts/eco_top.tcl $(TOP_SDC)
	$(call top_eco,eco2,$(TOP_ECO_RESULTS)/6_final.odb)

eco-oita_ifp: $(TOP_ECO2_RESULTS)/6_final.gds

# every level to GDS, then sign-off and the project's own checks
.PHONY: layout signoff handoff

layout: views-ifp_port eco-oita_ifp

signoff: layout
	checks/signoff_all.sh

# hand-off views of both levels
# PORT_FINAL and TOP_FINAL can point at a copy of the final results, to build the views apart
# from the flow.
.PHONY: handoff-views pin-order

HANDOFF = $(CURDIR)/build/handoff
HANDOFF_MODES = func_25g func_10g scan_shift
HANDOFF_CORNERS = slow typ fast
PORT_FINAL = $(PORT_ECO_RESULTS)
TOP_FINAL = $(TOP_ECO2_RESULTS)
PORT_HANDOFF = $(HANDOFF)/ifp_port
TOP_HANDOFF = $(HANDOFF)/oita_ifp

handoff_files = $(addprefix $(HANDOFF)/$1/$1,.odb .gds .v .spef .lef \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc $(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).lib)))
corner_of = $(lastword $(subst _, ,$1))
mode_of = $(patsubst %_$(call corner_of,$1),%,$1)

# The views are built in a second make, once the layout is complete, so that the final results
# exist when their rules are read.
handoff: layout
	$(MAKE) --no-print-directory handoff-views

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
