FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
# threads pinned per level, since a layout repeats exactly only at a fixed count: the partition's
# records were built on 8 and the top's on 6 (NUM_CORES on the command line sets both)
PART_CORES ?= 8
TOP_CORES ?= 6
cores = $(or $(NUM_CORES),$(if $(filter sfu_top,$(1)),$(TOP_CORES),$(PART_CORES)))
RTL_DIR ?= $(CURDIR)/rtl
BUILD := $(CURDIR)/build
PYTHON ?= python3

# masters banned by the coming kit update, on top of the platform's own list
# make's command line wins over the platform's assignment
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  BUFx12_ASAP7* BUFx12f_ASAP7* BUFx16f_ASAP7* BUFx24_ASAP7* INVx11_ASAP7* INVx13_ASAP7* \
  CKINVDCx11_ASAP7* CKINVDCx12_ASAP7* CKINVDCx14_ASAP7* CKINVDCx16_ASAP7* CKINVDCx20_ASAP7* \
  DFFHQx4_ASAP7*

# the stock flow's goals run in order, also under make ci's -j
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  NUM_CORES=$(call cores,$(1)) RTL_DIR=$(RTL_DIR) 'DONT_USE_CELLS=$(DONT_USE)'

results = $(BUILD)/$(1)/results/asap7/$(1)/base
reports = $(BUILD)/$(1)/reports/asap7/$(1)/base

# block, stage, ORFS stage, previous stage, result, ORFS targets, further inputs
stage = $(PYTHON) flow/common/stage.py --vars $(BUILD)/$(1)/objects/asap7/$(1)/base/vars.sh \
  --stage $(3) --work $(BUILD)/$(1) --stamp $(BUILD)/$(1)/stamps/$(2) $(if $(4),--after $(BUILD)/$(1)/stamps/$(4)) \
  --output $(call results,$(1))/$(5) --files $(7) \
  --command "$(call orfs,$(1)) $(6)"

# the same with the whole command given, for a stage that begins with a command of its own
stage_run = $(PYTHON) flow/common/stage.py --vars $(BUILD)/$(1)/objects/asap7/$(1)/base/vars.sh \
  --stage $(3) --work $(BUILD)/$(1) --stamp $(BUILD)/$(1)/stamps/$(2) $(if $(4),--after $(BUILD)/$(1)/stamps/$(4)) \
  --output $(call results,$(1))/$(5) --files $(7) --command "$(6)"

# Tcl that the hooks source; the hooks themselves are hashed through the variables that name them
floorplan_sources = flow/common/pins.tcl flow/$(1)/floorplan.tcl

run_script = $(call orfs,$(1)) RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2))) run

# synthesis, then scan flops in the netlist, then the database
synthesis = do-yosys-canonicalize do-yosys && $(call run_script,$(1),flow/common/scan_replace.tcl) && \
  $(call orfs,$(1)) do-1_synth

# block, database, instance groups to colour, picture width in pixels
image = IMAGE_ODB=$(call results,$(1))/$(2) IMAGE_BOXES=$(call reports,$(1))/$(basename $(2)).boxes IMAGE_GROUPS='$(3)' \
  openroad -exit -no_init -no_splash -threads 1 flow/common/layout_boxes.tcl && \
  klayout -zz -rd boxes=$(call reports,$(1))/$(basename $(2)).boxes -rd dbu=1000 \
  -rd image=$(call reports,$(1))/$(basename $(2)).png -rd width=$(4) -r flow/common/layout_image.py

.PHONY: part-vars part-synth part-floorplan part-gpl part-place part-report part-abstract part-cts-views \
  part-cts part-grt part-route part-eco part-final top-cts top-grt top-route top-eco top-trunk top-mend top-align top-final \
  top-vars top-synth top-floorplan top-place top-report ci-flow check-floorplan-part \
  check-floorplan-top

# partition
part-vars:
	@$(call orfs,sfu_part) vars >/dev/null

part-synth: part-vars
	$(call stage,sfu_part,synth,synth,,1_synth.odb,$(call synthesis,sfu_part),flow/common/scan_replace.tcl flow/common/scan.tcl)

part-floorplan: part-synth
	$(call stage,sfu_part,floorplan,floorplan,synth,2_floorplan.odb,do-floorplan,$(call floorplan_sources,sfu_part))

part-gpl: part-floorplan
	$(call stage,sfu_part,gpl,place,floorplan,3_3_place_gp.odb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,flow/common/scan.tcl flow/common/guides.tcl flow/sfu_part/guides.tcl)

part-place: part-gpl
	$(call stage,sfu_part,place,place,gpl,3_place.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(MAKE) --no-print-directory $(call reports,sfu_part)/3_place.png

# the report and picture follow the placed database, which a stage leaves untouched when it is kept
$(call reports,sfu_part)/3_place.png: $(call results,sfu_part)/3_place.odb
	$(MAKE) --no-print-directory part-report

part-report:
	PLACE_REPORT_ODB=3_place.odb $(call run_script,sfu_part,flow/common/report_place.tcl)
	$(call image,sfu_part,3_place.odb,lanes*0*lane* lanes*1*lane* hop*,500)

# clock tree, global route, detailed route, then fill, the final report and the GDS
back_end_files = flow/common/clock_leaves.tcl constraints/$(1).sdc

part-cts: part-place
	$(call stage,sfu_part,cts,cts,place,4_cts.odb,do-cts,$(call back_end_files,sfu_part))

part-grt: part-cts
	$(call stage,sfu_part,grt,grt,cts,5_1_grt.odb,do-5_1_grt)

part-route: part-grt
	$(call stage,sfu_part,route,route,grt,5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# the final stage reads the hold repair's routed and filled database, which part-eco writes over the
# route stage's 5_route.odb
part-final: part-eco
	$(call stage,sfu_part,final,final,eco,6_final.gds,do-finish do-gds,flow/common/pre_final.tcl)

# hold repair on the routed database: parasitics extracted in a session of their own, hold endpoints timed
# as sign-off times them (one mode and corner a session), delay buffers in front of those under the margin
# of eco/hold_fix.tcl, and only the changed nets routed again, every other net keeping its wires and
# guides. ECO_EDITS names further edits for a trial.
ECO_EDITS ?=
ECO_HOLD_SESSIONS := func:fast func:typical func:slow shift:fast shift:typical shift:slow
eco_objects = $(BUILD)/$(1)/objects/asap7/$(1)/base
# $(1) the flow command, $(2) the block's objects folder
# $(3) a prefix: $(3)_CORNER gives a session further variables
# $(4) the parasitics in that folder, eco_before.spef (eco/extract.tcl) unless given
eco_hold_ends = $(foreach s,$(ECO_HOLD_SESSIONS),$(1) ECO_MODE=$(word 1,$(subst :, ,$(s))) \
  ECO_CORNER=$(word 2,$(subst :, ,$(s))) $(if $(3),$($(3)_$(word 2,$(subst :, ,$(s))))) ECO_MARGIN=5 ECO_SPEF=$(2)/$(or $(4),eco_before.spef) \
  ECO_SDC_DIR=$(CURDIR)/constraints RUN_SCRIPT=$(CURDIR)/eco/hold_ends.tcl \
  RUN_LOG_NAME_STEM=5_4_hold_ends_$(subst :,_,$(s)) run &&)
eco_hold_tables = $(foreach s,$(ECO_HOLD_SESSIONS),$(1)/hold_ends_$(subst :,_,$(s)).tsv)
part-eco: part-route
	$(call stage,sfu_part,eco,route,route,5_4_eco.odb,RUN_SCRIPT=$(CURDIR)/eco/extract.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_extract run && $(call eco_hold_ends,$(call orfs,sfu_part),$(call eco_objects,sfu_part)) \
	  $(call orfs,sfu_part) ECO_REPAIR=0 \
	  'ECO_EDITS_TCL=$(CURDIR)/eco/hold_fix.tcl $(if $(ECO_EDITS),$(CURDIR)/$(ECO_EDITS))' \
	  'ECO_HOLD_ENDS=$(call eco_hold_tables,$(call eco_objects,sfu_part))' \
	  ECO_RESULT=5_4_eco.odb RUN_SCRIPT=$(CURDIR)/eco/round.tcl RUN_LOG_NAME_STEM=5_4_eco run && \
	  cp $(call results,sfu_part)/5_4_eco.odb $(call results,sfu_part)/5_route.odb, \
	  eco/extract.tcl eco/hold_ends.tcl eco/hold_fix.tcl eco/round.tcl $(ECO_EDITS))

# views of the partition with its clock tree, one corner a session, from which the top is built while
# the partition is routed; sign-off times the top with the routed partition's views
part-cts-views: part-cts
	$(call stage,sfu_part,cts_views_slow,cts,cts,cts_views/sfu_part_slow.lib, \
	  ABSTRACT_CORNER=slow ABSTRACT_ODB=4_cts.odb ABSTRACT_DIR=$(call results,sfu_part)/cts_views \
	  RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=cts_views_slow run, \
	  flow/common/abstract.tcl constraints/sfu_part.sdc)
	$(call stage,sfu_part,cts_views_fast,cts,cts,cts_views/sfu_part_fast.lib, \
	  ABSTRACT_CORNER=fast ABSTRACT_ODB=4_cts.odb ABSTRACT_DIR=$(call results,sfu_part)/cts_views \
	  RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=cts_views_fast run, \
	  flow/common/abstract.tcl constraints/sfu_part.sdc)
	$(call stage,sfu_part,cts_views_typical,cts,cts,cts_views/sfu_part_typical.lib, \
	  ABSTRACT_CORNER=typical ABSTRACT_ODB=4_cts.odb ABSTRACT_DIR=$(call results,sfu_part)/cts_views \
	  RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=cts_views_typical run, \
	  flow/common/abstract.tcl constraints/sfu_part.sdc)

# hand-off views of the routed partition, one corner a session
part-abstract: part-final
	$(call stage,sfu_part,abstract_slow,final,final,sfu_part_slow.lib, \
	  ABSTRACT_CORNER=slow ABSTRACT_ODB=6_final.odb RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow run, \
	  flow/common/abstract.tcl constraints/sfu_part.sdc)
	$(call stage,sfu_part,abstract_fast,final,final,sfu_part_fast.lib, \
	  ABSTRACT_CORNER=fast ABSTRACT_ODB=6_final.odb RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast run, \
	  flow/common/abstract.tcl constraints/sfu_part.sdc)
	$(call stage,sfu_part,abstract_typical,final,final,sfu_part_typical.lib, \
	  ABSTRACT_CORNER=typical ABSTRACT_ODB=6_final.odb RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical run, \
	  flow/common/abstract.tcl constraints/sfu_part.sdc)

# top, with the placed partition as a hardened macro
# PART_VIEWS_TARGET= takes the partition views as they are, to iterate on the top alone
PART_VIEWS_TARGET ?= part-cts-views

top-vars: $(PART_VIEWS_TARGET)
	@$(call orfs,sfu_top) vars >/dev/null

top-synth: top-vars
	$(call stage,sfu_top,synth,synth,,1_synth.odb,$(call synthesis,sfu_top),flow/common/scan_replace.tcl flow/common/scan.tcl)

top-floorplan: top-synth
	$(call stage,sfu_top,floorplan,floorplan,synth,2_floorplan.odb,do-floorplan,$(call floorplan_sources,sfu_top))

top-place: top-floorplan
	$(call stage,sfu_top,gpl,place,floorplan,3_3_place_gp.odb,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,flow/common/scan.tcl flow/common/guides.tcl flow/sfu_top/guides.tcl)
	$(call stage,sfu_top,place,place,gpl,3_place.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(MAKE) --no-print-directory $(call reports,sfu_top)/3_place.png

$(call reports,sfu_top)/3_place.png: $(call results,sfu_top)/3_place.odb
	$(MAKE) --no-print-directory top-report

top-cts: top-place
	$(call stage,sfu_top,cts,cts,place,4_cts.odb,do-cts,$(call back_end_files,sfu_top) flow/sfu_top/clock_trunk.tcl \
	  flow/sfu_top/clock_groups.tcl flow/sfu_top/partition_clock.tcl)

# the chain outputs of the last partition leave its east edge into a margin of about 1.5 um, which global
# routing leaves a few gcells over; detailed routing settles them. The stock repair after global routing
# stops on that overflow (global_route.env), so post_grt.tcl repairs instead, after setting the clock
# trims and group chains again from the global routes.
top-grt: top-cts
	$(call stage,sfu_top,grt,grt,cts,5_1_grt.odb,GLOBAL_ROUTE_ARGS='$(file <flow/sfu_top/global_route.args)' \
	  $(file <flow/sfu_top/global_route.env) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/sfu_top/pre_grt.tcl \
	  POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/sfu_top/post_grt.tcl do-5_1_grt, flow/sfu_top/global_route.args \
	  flow/sfu_top/global_route.env flow/sfu_top/pre_grt.tcl flow/sfu_top/post_grt.tcl flow/sfu_top/partition_clock.tcl \
	  flow/common/clock_leaves.tcl)

top-route: top-grt
	$(call stage,sfu_top,route,route,grt,5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Clock, setup and hold edits on the routed top, timed with the routed partition's views, which the
# top's earlier stages do not read (they take the views of the partition's clock-tree stage): parasitics
# extracted in a session of their own, hold endpoints timed one mode and corner a session, then one
# round: more delay stages in the chains of the register groups whose launched paths miss hold, as many
# as keep their port registers in sign-off's window (eco/clock_skew.tcl), a late port register's clock
# from a nearby leaf that stands inside the window (eco/port_clock.tcl), setup repair by repair_timing
# (eco/setup_sizing.tcl), buffers in front of the partition pins whose slow edge the views do not show
# (eco/pin_slew.tcl), slew by stronger drivers (eco/slew_fix.tcl), the hold tables moved by what those
# edits changed (eco/hold_snapshot.tcl, eco/hold_shift.tcl), more hold margin on the paths from data
# inputs, which flat timing reads worse than the views (eco/port_hold.tcl), delay buffers in front of
# what is left under the margin (eco/hold_fix.tcl), and only the changed nets routed again.
# Two edits answer what flat timing of the earlier layout of this round found and the partitions' views
# do not show (runs/flat_sta): setup lost inside a partition behind a slow input edge (eco/pin_path.tcl,
# after eco/pin_slew.tcl, whose settings it takes) and hold lost on paths from partition outputs
# (eco/part_hold.tcl, after eco/port_hold.tcl).
TOP_ECO_VIEWS = PART_VIEWS=$(call results,sfu_part)
SRAM_VIEWS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
TOP_HOLD_typical = 'ADDITIONAL_LIBS=$(call results,sfu_part)/sfu_part_typical.lib $(SRAM_VIEWS)'
TOP_ECO_EDITS = eco/hold_snapshot.tcl eco/clock_skew.tcl eco/port_clock.tcl eco/setup_sizing.tcl eco/pin_slew.tcl \
  eco/pin_path.tcl eco/slew_fix.tcl eco/hold_shift.tcl eco/port_hold.tcl eco/part_hold.tcl eco/hold_fit.tcl eco/hold_fix.tcl
# room around the new cells for pin access, and a pin-access check before detailed routing
TOP_ECO_HOOKS = 'ECO_HOOK_PLACE=$(CURDIR)/eco/pin_room.tcl' 'ECO_HOOK_GLOBAL=$(CURDIR)/eco/pin_check.tcl'
# the top's repair round and the kit-update rounds after the first list the net of a DRT-1231 stop, and
# eco/route_again.sh routes the round again in fresh sessions from its database before detailed routing
KIT_LATER_HOOKS = 'ECO_HOOK_PLACE=$(CURDIR)/eco/pin_room.tcl' \
  'ECO_HOOK_GLOBAL=$(CURDIR)/eco/pin_check.tcl $(CURDIR)/eco/route_retry.tcl'
TOP_RETRY_NETS = $(call eco_objects,sfu_top)/route_retry_nets.txt
top-eco: top-route part-abstract
	$(call stage,sfu_top,eco,route,route,5_4_eco.odb,$(TOP_ECO_VIEWS) RUN_SCRIPT=$(CURDIR)/eco/extract.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco_extract run && \
	  $(call eco_hold_ends,$(call orfs,sfu_top) $(TOP_ECO_VIEWS),$(call eco_objects,sfu_top),TOP_HOLD) \
	  rm -f $(TOP_RETRY_NETS) && ( $(call orfs,sfu_top) $(TOP_ECO_VIEWS) ECO_REPAIR=0 \
	  'ECO_EDITS_TCL=$(addprefix $(CURDIR)/,$(TOP_ECO_EDITS))' 'ECO_HOLD_ENDS=$(call eco_hold_tables,$(call eco_objects,sfu_top))' \
	  ECO_ROUTE_RETRY_NETS=$(TOP_RETRY_NETS) $(KIT_LATER_HOOKS) ECO_RESULT=5_4_eco.odb RUN_SCRIPT=$(CURDIR)/eco/round.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco run || \
	  eco/route_again.sh $(TOP_RETRY_NETS) $(call eco_objects,sfu_top)/5_4_eco_pre_drt.odb $(call results,sfu_top)/5_4_eco_resume.odb \
	  3 5_4_eco $(call orfs,sfu_top) $(TOP_ECO_VIEWS) ECO_START=5_4_eco_resume.odb ECO_RESULT=5_4_eco.odb \
	  ECO_ROUTE_RETRY_NETS=$(TOP_RETRY_NETS) RUN_SCRIPT=$(CURDIR)/eco/route_resume.tcl run ) && \
	  cp $(call results,sfu_top)/5_4_eco.odb $(call results,sfu_top)/5_route.odb && \
	  cp $(call eco_objects,sfu_top)/eco_after.spef $(call eco_objects,sfu_top)/eco_round.spef, \
	  eco/extract.tcl eco/hold_ends.tcl eco/round.tcl eco/pin_room.tcl eco/pin_check.tcl eco/common.tcl $(TOP_ECO_EDITS) \
	  eco/route_retry.tcl eco/route_resume.tcl eco/route_again.sh \
	  $(foreach c,slow fast typical,$(call results,sfu_part)/sfu_part_$(c).lib))

# The partitions' clock pins aligned by threshold-voltage swaps of their own trunk buffers on the repaired,
# routed and filled database (eco/trunk_vt.tcl), which change no wire: hold tables timed on it one mode
# and corner a session from the round's parasitics of its routed result (eco_round.spef, the round's
# eco_after.spef kept under a name that the later mend's round does not write), then the swaps in a
# session of their own. It writes 5_route.odb from the round's 5_4_eco.odb, and the same without fill
# as 5_6_trunk_routed.odb, where top-mend starts.
trunk_files = eco/trunk_vt.tcl eco/hold_ends.tcl eco/common.tcl
top-trunk: top-eco
	$(call stage_run,sfu_top,trunk,route,eco,5_route.odb,$(call eco_hold_ends,$(call orfs,sfu_top) $(TOP_ECO_VIEWS) \
	  ECO_START=5_4_eco.odb,$(call eco_objects,sfu_top),TOP_HOLD,eco_round.spef) \
	  $(call orfs,sfu_top) $(TOP_ECO_VIEWS) ECO_START=5_4_eco.odb ECO_SPEF=$(call eco_objects,sfu_top)/eco_round.spef \
	  ECO_RESULT=5_route.odb ECO_ROUTED_RESULT=5_6_trunk_routed.odb \
	  'ECO_HOLD_ENDS=$(call eco_hold_tables,$(call eco_objects,sfu_top))' \
	  RUN_SCRIPT=$(CURDIR)/eco/trunk_vt.tcl RUN_LOG_NAME_STEM=5_6_trunk_vt run, \
	  $(trunk_files) $(foreach c,slow fast typical,$(call results,sfu_part)/sfu_part_$(c).lib))

# The last mend on the routed and aligned database, as a round of its own (eco/round.tcl): repeaters on
# the long wires over the slew bound or on the worst paths near zero setup (eco/top_mend.tcl, with the
# edit of eco/kit_repeat.tcl), then one more trunk buffer for a partition whose clock pin is far early at
# FF (eco/trunk_delay.tcl, last, since its new net has no parasitics in the session), timed on the
# exact parasitics of 5_6_trunk_routed.odb (the trunk stage changes no wire, so the round's
# eco_round.spef holds for it). Only the changed nets are routed again, with the
# fallback of top-eco for a DRT-1231 stop. It writes 5_7_mend.odb with fill and its parasitics as
# eco_mend.spef, and keeps its routed result before fill as 5_7_mend_routed.odb. Why: in the trunk
# stage's session of the layout of commit d87ff93 one net stood over the slew limit and set the one setup
# miss (eco/top_mend.tcl), and flat timing of the layout of commit fc7e2bc read the partitions' port
# registers 31.7 ps from their mean at FF (eco/trunk_delay.tcl).
TOP_MEND_EDITS = eco/top_mend.tcl eco/trunk_delay.tcl
top-mend: top-trunk
	$(call stage_run,sfu_top,mend,route,trunk,5_7_mend_routed.odb, \
	  cp $(call eco_objects,sfu_top)/eco_round.spef $(call eco_objects,sfu_top)/eco_before.spef && \
	  rm -f $(TOP_RETRY_NETS) && ( $(call orfs,sfu_top) $(TOP_ECO_VIEWS) ECO_START=5_6_trunk_routed.odb ECO_REPAIR=0 \
	  'ECO_EDITS_TCL=$(addprefix $(CURDIR)/,$(TOP_MEND_EDITS))' \
	  ECO_ROUTE_RETRY_NETS=$(TOP_RETRY_NETS) $(KIT_LATER_HOOKS) \
	  ECO_RESULT=5_7_mend.odb RUN_SCRIPT=$(CURDIR)/eco/round.tcl RUN_LOG_NAME_STEM=5_7_mend run || \
	  eco/route_again.sh $(TOP_RETRY_NETS) $(call eco_objects,sfu_top)/5_4_eco_pre_drt.odb $(call results,sfu_top)/5_4_eco_resume.odb \
	  3 5_7_mend $(call orfs,sfu_top) $(TOP_ECO_VIEWS) ECO_START=5_4_eco_resume.odb ECO_RESULT=5_7_mend.odb \
	  ECO_ROUTE_RETRY_NETS=$(TOP_RETRY_NETS) RUN_SCRIPT=$(CURDIR)/eco/route_resume.tcl run ) && \
	  cp $(call results,sfu_top)/5_4_eco_routed.odb $(call results,sfu_top)/5_7_mend_routed.odb && \
	  cp $(call eco_objects,sfu_top)/eco_after.spef $(call eco_objects,sfu_top)/eco_mend.spef, \
	  eco/round.tcl eco/pin_room.tcl eco/pin_check.tcl eco/common.tcl $(TOP_MEND_EDITS) eco/kit_repeat.tcl \
	  eco/route_retry.tcl eco/route_resume.tcl eco/route_again.sh \
	  $(foreach c,slow fast typical,$(call results,sfu_part)/sfu_part_$(c).lib))

# The partitions' clock pins aligned at SS and FF together by Vt swaps of their own trunk buffers on the
# mended database (eco/trunk_corners.tcl), which change no wire: hold tables timed on it one mode and
# corner a session from the mend's parasitics, then the swaps in a session of their own. It writes
# 5_route.odb, which the final stage reads, and the same without fill as 5_8_align_routed.odb, where the
# kit-update ECO starts.
align_files = eco/trunk_corners.tcl eco/hold_ends.tcl eco/common.tcl
top-align: top-mend
	$(call stage_run,sfu_top,align,route,mend,5_8_align_routed.odb,$(call eco_hold_ends,$(call orfs,sfu_top) $(TOP_ECO_VIEWS) \
	  ECO_START=5_7_mend.odb,$(call eco_objects,sfu_top),TOP_HOLD,eco_mend.spef) \
	  $(call orfs,sfu_top) $(TOP_ECO_VIEWS) ECO_START=5_7_mend.odb ECO_SPEF=$(call eco_objects,sfu_top)/eco_mend.spef \
	  ECO_RESULT=5_route.odb ECO_ROUTED_RESULT=5_8_align_routed.odb \
	  'ECO_HOLD_ENDS=$(call eco_hold_tables,$(call eco_objects,sfu_top))' \
	  RUN_SCRIPT=$(CURDIR)/eco/trunk_corners.tcl RUN_LOG_NAME_STEM=5_8_align run, \
	  $(align_files) $(foreach c,slow fast typical,$(call results,sfu_part)/sfu_part_$(c).lib))

# the partition's layout joins only the GDS merge, so that a new partition GDS reruns no earlier stage
top-final: top-align part-final
	$(call stage,sfu_top,final,final,align,6_final.gds,ADDITIONAL_GDS=$(call results,sfu_part)/6_final.gds do-finish do-gds, \
	  flow/common/pre_final.tcl $(call results,sfu_part)/6_final.gds)

top-report:
	PLACE_REPORT_ODB=3_place.odb $(call run_script,sfu_top,flow/common/report_place.tcl)
	$(call image,sfu_top,3_place.odb,seq[./]* stats_eval[./]* bcast[./]* cfg_port[./]*,1600)

# layout pictures of a later database for the run records: make image-part IMAGE=6_final.odb
IMAGE ?= 6_final.odb
.PHONY: image-part image-top
image-part:
	$(call image,sfu_part,$(IMAGE),lanes*0*lane* lanes*1*lane* hop*,500)
image-top:
	$(call image,sfu_top,$(IMAGE),seq[./]* stats_eval[./]* bcast[./]* cfg_port[./]*,1600)

# continuous integration: the partition through global placement, then its checks, one mode a session
# the placement, macro and supply checks run with the functional constraints only
ci_checks = CI_SDC=$(CURDIR)/constraints/$(2) $(call orfs,$(1)) RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl \
  RUN_LOG_NAME_STEM=ci_checks_$(3) run

ci-flow: ci-flow-func ci-flow-shift

ci-flow-func: part-gpl
	$(call ci_checks,sfu_part,sfu_part.sdc,func)

ci-flow-shift: part-gpl
	$(call ci_checks,sfu_part,sfu_part.shift.sdc,shift)

# floorplan and scan targets on the placed databases
check-floorplan-part:
	CHECK_ODB=3_place.odb $(call run_script,sfu_part,scripts/check_floorplan.tcl)

check-floorplan-top:
	CHECK_ODB=3_place.odb $(call run_script,sfu_top,scripts/check_floorplan.tcl)

# the same targets on the partition that CI placed
ci-floorplan: part-gpl
	CHECK_ODB=3_3_place_gp.odb $(call run_script,sfu_part,scripts/check_floorplan.tcl)

# early partition views from the floorplan, so that CI can synthesize the top
CI_VIEWS := $(BUILD)/sfu_part/ci_views

ci-abstract: part-floorplan
	ABSTRACT_CORNER=slow ABSTRACT_ODB=2_floorplan.odb ABSTRACT_DIR=$(CI_VIEWS) \
	  $(call run_script,sfu_part,flow/common/abstract.tcl)
	ABSTRACT_CORNER=fast ABSTRACT_ODB=2_floorplan.odb ABSTRACT_DIR=$(CI_VIEWS) \
	  $(call run_script,sfu_part,flow/common/abstract.tcl)
	ABSTRACT_CORNER=typical ABSTRACT_ODB=2_floorplan.odb ABSTRACT_DIR=$(CI_VIEWS) \
	  $(call run_script,sfu_part,flow/common/abstract.tcl)

# continuous integration, the README's test command
SIGNOFF_CI := signoff run -j 4

.PHONY: ci ci-model ci-function ci-function-part ci-function-top ci-early ci-early-part ci-early-top ci-abstract \
  ci-flow-func ci-flow-shift ci-floorplan

ci-model:
	$(PYTHON) model/sfu_ref.py --self-test
	$(PYTHON) model/sfu_bits.py --self-test
	$(PYTHON) tests/gen_cases.py --check
	$(PYTHON) model/gen_coeffs.py --check

ci-function: ci-function-part ci-function-top

# the benches run at a lower priority, so that the partition's placement chain, which sets CI's time, keeps its cores
ci-function-part:
	nice -n 10 $(SIGNOFF_CI) signoff/sfu_part.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_sfu_part

ci-function-top:
	nice -n 10 signoff run -j 6 signoff/sfu_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_sfu_top

# the partition's early run takes the database that CI placed, beside its placement checks
ci-early: ci-early-part ci-early-top

ci-early-part: part-gpl
	$(SIGNOFF_CI) signoff/sfu_part.toml --early $(call results,sfu_part)/3_3_place_gp.odb --out $(BUILD)/signoff/early_sfu_part

ci-early-top: ci-abstract
	$(MAKE) --no-print-directory top-synth PART_VIEWS_TARGET= PART_VIEWS=$(CI_VIEWS)
	$(SIGNOFF_CI) signoff/sfu_top.toml -D views=$(CI_VIEWS) --early $(call results,sfu_top)/1_2_yosys.v --out $(BUILD)/signoff/early_sfu_top

# the partition's chain to global placement is the longest, so it starts first; the views, the top's
# synthesis and the benches run beside it. CI's global placement leaves out the timing- and
# routability-driven iterations, which judge no constraint, macro or supply (from the same floorplan on
# 8 threads, the step took 7 min 28 s with them and 55 s without); the layout targets keep them.
CI_GPL := GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
ci:
	$(MAKE) --no-print-directory -j 8 $(CI_GPL) ci-early-part ci-flow-func ci-flow-shift ci-floorplan \
	  ci-function-top ci-early-top ci-function-part ci-model

# targets that the sign-off tool does not measure, on the final databases of both levels
.PHONY: check-targets flat-sta

check-targets:
	TARGETS_TOP_ODB=$(call results,sfu_top)/6_final.odb TARGETS_PART_ODB=$(call results,sfu_part)/6_final.odb \
	  openroad -exit -no_init -no_splash -threads 2 scripts/check_targets.tcl

# flat timing from the sign-off outputs of both levels, one session for each mode and corner (make -j 2:
# each session takes about 11.6 GB)
FLAT_RUNS := func.slow func.fast shift.slow shift.fast
# the sign-off outputs that flat timing reads; a partial run's --out serves while the whole run goes on
FLAT_TOP_OUT ?= $(BUILD)/signoff/sfu_top
FLAT_PART_OUT ?= $(BUILD)/signoff/sfu_part
FLAT_DIR ?= $(BUILD)/flat_sta

flat-sta: $(addprefix flat-sta-,$(FLAT_RUNS))

flat-sta-%:
	@mkdir -p $(FLAT_DIR)
	FLAT_MODE=$(basename $*) FLAT_CORNER=$(subst .,,$(suffix $*)) FLAT_TOP_OUT=$(FLAT_TOP_OUT) \
	  FLAT_PART_OUT=$(FLAT_PART_OUT) FLAT_REPORTS=$(FLAT_DIR)/$(basename $*)/$(subst .,,$(suffix $*)) \
	  sta -no_init -no_splash -threads 2 -exit scripts/flat_sta.tcl > $(FLAT_DIR)/$*.log 2>&1; \
	  status=$$?; tail -n 1 $(FLAT_DIR)/$*.log; exit $$status

# flat timing of the kit-update ECO's layouts, at the update's extraction rules of their sign-off runs
.PHONY: flat-sta-eco
flat-sta-eco:
	$(MAKE) --no-print-directory -k -j 2 flat-sta FLAT_TOP_OUT=$(BUILD)/signoff/sfu_top_eco \
	  FLAT_PART_OUT=$(BUILD)/signoff/sfu_part_eco FLAT_DIR=$(BUILD)/flat_sta_eco

# setup lost inside the partition behind a slow edge at each input (a report, not a check), on the
# partition's kit-update ECO at the update's rules: scripts/pin_edge.tcl
.PHONY: pin-edge
PIN_EDGE_OUT ?= $(BUILD)/pin_edge/sfu_part_eco_ss.txt
pin-edge: part-kit-eco
	@mkdir -p $(dir $(PIN_EDGE_OUT))
	$(call kit_orfs,sfu_part,PIN_EDGE_OUT=$(abspath $(PIN_EDGE_OUT)) RUN_SCRIPT=$(CURDIR)/scripts/pin_edge.tcl \
	  RUN_LOG_NAME_STEM=pin_edge run)

# clock arrival at the top at each corner for the integration notes (a measurement, not a check), from
# the top's sign-off outputs with the partition's views, one corner a session
.PHONY: clock-arrival
CLOCK_TOP_OUT ?= $(BUILD)/signoff/sfu_top
clock-arrival:
	mkdir -p $(BUILD)/clock_arrival
	for corner in slow typical fast; do \
	  CLOCK_CORNER=$$corner CLOCK_TOP_OUT=$(CLOCK_TOP_OUT) CLOCK_VIEWS=$(call results,sfu_part) \
	  openroad -exit -no_init -no_splash -threads 2 scripts/clock_arrival.tcl > $(BUILD)/clock_arrival/$$corner.log 2>&1 \
	  || { tail -n 5 $(BUILD)/clock_arrival/$$corner.log; exit 1; }; \
	  grep '^clock_arrival' $(BUILD)/clock_arrival/$$corner.log | grep -v 'u_part_./'; done

# four-state reset simulation of the top in Icarus
.PHONY: fourstate
fourstate:
	RTL_DIR=$(RTL_DIR) scripts/fourstate.sh

# every level from RTL to GDS, the whole sign-off run of each, and the project's own checks
.PHONY: signoff signoff-part signoff-top signoff-part-eco signoff-top-eco own-checks own-checks-eco
# with no row left in signoff/pending, every whole run applies the release bars too
SIGNOFF_OPEN := $(shell grep -c -v '^[[:space:]]*\(#\|$$\)' signoff/pending 2>/dev/null)
SIGNOFF_RUN := signoff run -j 8 --record $(if $(filter-out 0,$(SIGNOFF_OPEN)),,--release)

# the longest chain (the top's kit-update rounds, then their whole run) comes first, so that under
# make -j 2 the other levels' whole runs and checks go one at a time beside it: a round takes up to
# 12.4 GB, and beside two whole runs (the partition's and the top's) it was stopped out of memory
signoff: signoff-top-eco signoff-top signoff-part signoff-part-eco own-checks own-checks-eco

signoff-part: part-abstract
	$(SIGNOFF_RUN) signoff/sfu_part.toml --out $(BUILD)/signoff/sfu_part

signoff-top: top-final
	$(SIGNOFF_RUN) signoff/sfu_top.toml --out $(BUILD)/signoff/sfu_top

# the kit-update ECO's whole runs, at the update's extraction rules, against the frozen layouts
signoff-part-eco: part-kit-eco
	$(SIGNOFF_RUN) signoff/sfu_part_eco.toml --out $(BUILD)/signoff/sfu_part_eco

signoff-top-eco: top-kit-eco
	$(SIGNOFF_RUN) signoff/sfu_top_eco.toml --out $(BUILD)/signoff/sfu_top_eco

# a flat session of the whole unit takes about 11.6 GB, so two run side by side: four with the top's
# sign-off beside them ran the machine (47 GB) out of memory
own-checks: signoff-part signoff-top
	status=0; $(MAKE) --no-print-directory -k -j 2 flat-sta || status=1; \
	  $(MAKE) --no-print-directory -k -j 3 check-targets fourstate scan-flush || status=1; exit $$status

# the kit-update ECO's own targets and its flat timing, after its sign-off runs
own-checks-eco: signoff-part-eco signoff-top-eco
	status=0; $(MAKE) --no-print-directory -k flat-sta-eco || status=1; \
	  $(MAKE) --no-print-directory -k check-eco || status=1; exit $$status

# scan shift and capture simulation of the netlists of both levels
.PHONY: scan-flush
SCAN_PART_NETLIST ?= $(call results,sfu_part)/6_final.v
SCAN_TOP_NETLIST ?= $(call results,sfu_top)/6_final.v

scan-flush:
	$(PYTHON) scripts/scan_flush.py --part $(SCAN_PART_NETLIST) --top $(SCAN_TOP_NETLIST) --work $(BUILD)/scan_flush

# kit-update ECO on the frozen routed databases, each level in a work folder of its own: extraction and
# repair at the update's capacitance with the banned masters replaced and barred, only the changed nets
# routed again, then fill, GDS and the final netlist. The partition goes first, and the top is repaired
# against the partition ECO's views.
KIT_UPDATE := $(BUILD)/kit_update
KIT_BANNED_NAMES = $(shell cat $(KIT_UPDATE)/banned.txt 2>/dev/null)

kit_orfs = $(if $(KIT_BANNED_NAMES),,$(error $(KIT_UPDATE)/banned.txt is missing or empty)) \
  $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1)_eco NUM_CORES=$(call cores,$(1)) RTL_DIR=$(RTL_DIR) 'DONT_USE_CELLS=$(DONT_USE) $(KIT_BANNED_NAMES)' \
  LAYER_PARASITICS_FILE=$(KIT_UPDATE)/setRC.tcl RCX_RULES=$(KIT_UPDATE)/rcx_patterns.rules \
  KIT_BANNED=$(KIT_UPDATE)/banned.txt SKIP_GATE_CLONING=1 SKIP_BUFFER_REMOVAL=1 $(2)

kit_stage = $(PYTHON) flow/common/stage.py --vars $(BUILD)/$(1)_eco/objects/asap7/$(1)/base/vars.sh \
  --stage $(3) --work $(BUILD)/$(1)_eco --stamp $(BUILD)/$(1)_eco/stamps/$(2) $(if $(4),--after $(BUILD)/$(1)_eco/stamps/$(4)) \
  --output $(BUILD)/$(1)_eco/results/asap7/$(1)/base/$(5) --files $(7) \
  --command "$(6)"

# The round starts from copies of the frozen routed database before fill and its constraints: at the
# partition the hold repair's routed database (part-eco), at the top that of the repair with its
# partitions' clock pins aligned, its last mend and the alignment at both corners (top-eco, top-trunk,
# top-mend, top-align). The partition's round
# replaces the banned masters, repairs slew and setup at the update's capacitance, and mends hold as
# sign-off times it (eco/hold_fix.tcl); the top's round does the same with the edits of its own hold
# repair (top-eco), against the partition ECO's views.
KIT_START_sfu_part := 5_4_eco_routed.odb
KIT_START_sfu_top := 5_8_align_routed.odb
kit_objects = $(BUILD)/$(1)_eco/objects/asap7/$(1)/base
KIT_ROUND_sfu_part = ECO_REPAIR=0 'ECO_EDITS_TCL=$(CURDIR)/eco/replace_banned.tcl $(CURDIR)/eco/repair_setup.tcl \
  $(CURDIR)/eco/hold_fix.tcl $(CURDIR)/eco/unchanged.tcl' 'ECO_HOLD_ENDS=$(call eco_hold_tables,$(call kit_objects,sfu_part))'
# the clock edits of top-eco are not repeated (their stage names would clash): what the raised
# capacitance leaves under the hold margin takes delay buffers, as at the partition. The setup repair
# sizes and swaps only (eco/kit_moves.tcl: its buffer move stopped the round with RSZ-0074), and the
# registers that still miss setup take clock stages of their own (eco/kit_skew.tcl). Two edits that
# top-eco does not have answer what flat timing of its layout found and the partitions' views do not
# show: setup lost inside a partition behind a slow input edge (eco/pin_path.tcl) and hold lost on
# paths from partition outputs (eco/part_hold.tcl).
KIT_TOP_EDITS = eco/hold_snapshot.tcl eco/replace_banned.tcl eco/kit_moves.tcl eco/setup_sizing.tcl eco/kit_skew.tcl \
  eco/pin_slew.tcl eco/pin_path.tcl \
  eco/slew_fix.tcl \
  eco/hold_shift.tcl \
  eco/port_hold.tcl \
  eco/part_hold.tcl \
  eco/hold_fix.tcl \
  eco/unchanged.tcl
# The top's kit-update rounds let a hold buffer leave 20 ps of setup, where eco/hold_fix.tcl keeps 30 ps
# (ECO_HOLD_KEEP, read from the environment; the partition's rounds keep 30). Why: on the top of the RTL
# of commit 8560b1f the first round stopped on two inputs of the sequencer's row queue, at the update's
# capacitance 0.33 and 0.81 ps under the 5 ps hold margin with 61.74 and 56.77 ps of setup, which one
# buffer at its most setup delay (35 ps) would leave at 26.7 and 21.8 ps.
KIT_TOP_HOLD_KEEP := ECO_HOLD_KEEP=20
KIT_ROUND_sfu_top = ECO_REPAIR=0 'ECO_EDITS_TCL=$(addprefix $(CURDIR)/,$(KIT_TOP_EDITS))' 'ECO_HOLD_ENDS=$(call eco_hold_tables,$(call kit_objects,sfu_top))' \
  $(KIT_TOP_HOLD_KEEP) $(TOP_ECO_HOOKS)
KIT_HOLD_sfu_part = $(call eco_hold_ends,$(call kit_orfs,sfu_part,ECO_START=$(KIT_START_sfu_part)),$(call kit_objects,sfu_part))
KIT_TOP_HOLD_typical = 'ADDITIONAL_LIBS=$(BUILD)/sfu_part_eco/results/asap7/sfu_part/base/sfu_part_typical.lib $(SRAM_VIEWS)'
KIT_HOLD_sfu_top = $(call eco_hold_ends,$(call kit_orfs,sfu_top,$(KIT_PART_VIEWS) ECO_START=$(KIT_START_sfu_top)),$(call kit_objects,sfu_top),KIT_TOP_HOLD)
kit_start = mkdir -p $(BUILD)/$(1)_eco/results/asap7/$(1)/base && \
  cp $(call results,$(1))/$(KIT_START_$(1)) $(call results,$(1))/5_route.sdc $(BUILD)/$(1)_eco/results/asap7/$(1)/base/ && \
  $(call kit_orfs,$(1),$(2) ECO_START=$(KIT_START_$(1)) RUN_SCRIPT=$(CURDIR)/eco/extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run) && \
  $(KIT_HOLD_$(1)) $(call kit_orfs,$(1),$(2) ECO_START=$(KIT_START_$(1)) $(KIT_ROUND_$(1)) \
  RUN_SCRIPT=$(CURDIR)/eco/round.tcl RUN_LOG_NAME_STEM=5_4_eco run)

# The top's second round starts from the first round's routed database before fill, kept under a name
# of its own (the first round's stage result), since every round writes 5_4_eco_routed.odb and
# 5_route.odb. It times its start at the update's rules as the first does, and its edits answer what
# the first round's whole run and flat timing found (runs/sfu_top_kit_eco_1): clock stages for the
# stream groups and resized trunk buffers for the partitions' clock pins (eco/kit_clock.tcl), delay
# buffers for the input paths that the stages cost hold (eco/kit_input_hold.tcl), the hold repair of
# the first round, and repeaters on the long wires that routing lengthened (eco/kit_repeat.tcl), last,
# since a split net has no parasitics in the session.
kit_results = $(BUILD)/$(1)_eco/results/asap7/$(1)/base
KIT_ROUND1_sfu_top := 5_4_eco_round1.odb
KIT_RETRY_NETS = $(call kit_objects,sfu_top)/route_retry_nets.txt
KIT2_TOP_EDITS = eco/hold_snapshot.tcl eco/kit_clock.tcl eco/kit_input_hold.tcl \
  eco/hold_shift.tcl \
  eco/port_hold.tcl \
  eco/part_hold.tcl \
  eco/hold_fix.tcl \
  eco/kit_repeat.tcl \
  eco/unchanged.tcl
# a later round of the top: $(1) its number, $(2) the routed database it starts from, $(3) its edits,
# $(4) non-empty for a round whose edits read no hold table, which then times none
kit_round = $(call kit_orfs,sfu_top,$(KIT_PART_VIEWS) ECO_START=$(2) RUN_SCRIPT=$(CURDIR)/eco/extract.tcl \
  RUN_LOG_NAME_STEM=5_5_eco$(1)_extract run) && \
  $(if $(4),,$(call eco_hold_ends,$(call kit_orfs,sfu_top,$(KIT_PART_VIEWS) ECO_START=$(2)),$(call kit_objects,sfu_top),KIT_TOP_HOLD)) \
  rm -f $(KIT_RETRY_NETS) && ( $(call kit_orfs,sfu_top,$(KIT_PART_VIEWS) ECO_START=$(2) ECO_REPAIR=0 $(KIT_TOP_HOLD_KEEP) \
  'ECO_EDITS_TCL=$(addprefix $(CURDIR)/,$(3))' $(if $(4),,'ECO_HOLD_ENDS=$(call eco_hold_tables,$(call kit_objects,sfu_top))') \
  ECO_ROUTE_RETRY_NETS=$(KIT_RETRY_NETS) $(KIT_LATER_HOOKS) RUN_SCRIPT=$(CURDIR)/eco/round.tcl RUN_LOG_NAME_STEM=5_5_eco$(1) run) || \
  eco/route_again.sh $(KIT_RETRY_NETS) $(call kit_objects,sfu_top)/5_4_eco_pre_drt.odb $(call kit_results,sfu_top)/5_4_eco_resume.odb \
  3 5_5_eco$(1) $(call kit_orfs,sfu_top,$(KIT_PART_VIEWS) ECO_START=5_4_eco_resume.odb ECO_ROUTE_RETRY_NETS=$(KIT_RETRY_NETS) \
  RUN_SCRIPT=$(CURDIR)/eco/route_resume.tcl run) )
# The third round repeats the second's repeaters on the second's routed wires, where routing moved
# the setup misses (runs/sfu_top_kit_eco_2); its edits run in the order of the second's.
KIT_ROUND2_START := 5_4_eco_round2.odb
KIT3_TOP_EDITS = eco/hold_snapshot.tcl eco/hold_shift.tcl eco/port_hold.tcl eco/part_hold.tcl eco/hold_fit.tcl eco/hold_fix.tcl \
  eco/kit_round3.tcl eco/unchanged.tcl
# The fourth round moves no data wire: the registers still within ECO_LATE_TARGET of setup after the
# third take clock stages of their own (eco/kit_late.tcl), whose hold the tables guard at the data and
# scan inputs, since each round of repeaters and sizing moved the misses to other endpoints
# (runs/sfu_top_kit_eco_3). A top register that launches into a partition pin still under 10 ps takes
# its clock from an earlier leaf nearby (eco/kit_early.tcl), since the parameter request's valid for
# u_part_7 stands far from it on a late leaf (runs/sfu_top_kit_eco_6).
KIT_ROUND3_START := 5_4_eco_round3.odb
KIT4_TOP_EDITS = eco/hold_snapshot.tcl eco/kit_late.tcl eco/kit_early.tcl eco/hold_shift.tcl eco/port_hold.tcl \
  eco/part_hold.tcl eco/hold_fix.tcl eco/unchanged.tcl
# The fourth and fifth rounds' routed and filled results are kept under their own names; the partitions'
# clock pins are then aligned on the fifth's by Vt swaps of their own trunk buffers, as at top-trunk
# (eco/trunk_vt.tcl), since trunk buffers resized inside a round moved with the wires routed again
# (runs/sfu_top_kit_eco_4), and then at SS and FF together, as at top-align (eco/trunk_corners.tcl, with hold tables timed again on
# the swapped database), since the SS alignment alone left the port registers 31.7 ps from their mean at
# FF on the top of commit fc7e2bc.
KIT_ROUND4_RESULT := 5_5_round4.odb
# The fifth round starts from the fourth's result and mends the pins that its routing left over the slew
# bound (eco/kit_mend.tcl, with the repeaters of eco/kit_repeat.tcl and the driver sizing of
# eco/slew_fix.tcl), since the fourth round's routing leaves _11624_/A1 at 320.8 ps at SS against 320 ps
# (runs/sfu_top_kit_eco_6).
KIT5_TOP_EDITS = eco/kit_mend.tcl eco/unchanged.tcl
KIT_ROUND5_RESULT := 5_5_round5.odb
# The sixth round starts from the fifth's result and gives the partition input pins the margins that flat
# timing reads and the partitions' views do not show: setup of half the pin's edge plus 25 ps, by
# stronger drivers and path cells (eco/pin_slew.tcl without its buffer, whose split net this session
# cannot time, and eco/pin_path.tcl) and by an earlier clock leaf for the launching register
# (eco/kit_early.tcl with the edge in its target, taking the earliest leaf within reach where none is
# early enough, and leaving launched endpoints with 60 ps of setup to the hold repair), and 17.3 ps more
# hold on the paths from registers (eco/pin_hold.tcl); the settings are in eco/kit_round6.tcl. Flat
# timing of the kit-update chain's start, read pin by pin against the top's own view, read a partition
# input's setup at SS worse by at most 22.7 ps plus half its edge and its hold at FF up to 15.8 ps worse,
# while the fourth round left u_part_7/prm_valid at +14.2 ps in its view (runs/sfu_top_kit_eco_6).
KIT6_TOP_EDITS = eco/kit_round6.tcl eco/hold_snapshot.tcl eco/pin_slew.tcl eco/pin_path.tcl eco/kit_early.tcl eco/slew_fix.tcl \
  eco/hold_shift.tcl eco/port_hold.tcl eco/part_hold.tcl eco/pin_hold.tcl eco/hold_fit.tcl eco/hold_fix.tcl \
  eco/unchanged.tcl
KIT_ROUND6_RESULT := 5_5_round6.odb

eco_check = ECO_FROZEN_ODB=$(call results,$(1))/6_final.odb ECO_RESULT_ODB=$(BUILD)/$(1)_eco/results/asap7/$(1)/base/6_final.odb \
  KIT_BANNED=$(KIT_UPDATE)/banned.txt openroad -exit -no_init -no_splash -threads 1 eco/check_eco.tcl

KIT_PART_VIEWS := PART_VIEWS=$(BUILD)/sfu_part_eco/results/asap7/sfu_part/base
eco_files = eco/extract.tcl eco/round.tcl eco/replace_banned.tcl eco/repair_setup.tcl eco/hold_ends.tcl eco/hold_fix.tcl \
  eco/unchanged.tcl eco/common.tcl \
  $(KIT_UPDATE)/banned.txt $(KIT_UPDATE)/setRC.tcl \
  $(KIT_UPDATE)/rcx_patterns.rules

.PHONY: part-kit-eco top-kit-eco kit-eco check-eco check-eco-part check-eco-top

part-kit-eco: kit-update part-final
	@$(call kit_orfs,sfu_part,vars) >/dev/null
	$(call kit_stage,sfu_part,round,route,,5_route.odb,$(call kit_start,sfu_part),$(eco_files) \
	  $(call results,sfu_part)/$(KIT_START_sfu_part))
	$(call kit_stage,sfu_part,final,final,round,6_final.gds,$(call kit_orfs,sfu_part,do-finish do-gds),flow/common/pre_final.tcl)
	$(foreach corner,slow fast typical,$(call kit_stage,sfu_part,abstract_$(corner),final,final,sfu_part_$(corner).lib, \
	  $(call kit_orfs,sfu_part,ABSTRACT_CORNER=$(corner) ABSTRACT_ODB=6_final.odb RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$(corner) run),flow/common/abstract.tcl constraints/sfu_part.sdc) &&) true

top-kit-eco: part-kit-eco top-final
	@$(call kit_orfs,sfu_top,$(KIT_PART_VIEWS) vars) >/dev/null
	$(call kit_stage,sfu_top,round,route,,$(KIT_ROUND1_sfu_top),$(call kit_start,sfu_top,$(KIT_PART_VIEWS)) && \
	  cp $(call kit_results,sfu_top)/5_4_eco_routed.odb $(call kit_results,sfu_top)/$(KIT_ROUND1_sfu_top),$(eco_files) $(KIT_TOP_EDITS) \
	  eco/pin_room.tcl eco/pin_check.tcl \
	  $(call results,sfu_top)/$(KIT_START_sfu_top) $(BUILD)/sfu_part_eco/results/asap7/sfu_part/base/sfu_part_slow.lib)
	$(call kit_stage,sfu_top,round2,route,round,$(KIT_ROUND2_START),$(call kit_round,2,$(KIT_ROUND1_sfu_top),$(KIT2_TOP_EDITS)) && \
	  cp $(call kit_results,sfu_top)/5_4_eco_routed.odb $(call kit_results,sfu_top)/$(KIT_ROUND2_START),$(eco_files) $(KIT2_TOP_EDITS) \
	  eco/pin_room.tcl eco/pin_check.tcl eco/route_retry.tcl eco/route_resume.tcl eco/route_again.sh $(BUILD)/sfu_part_eco/results/asap7/sfu_part/base/sfu_part_slow.lib)
	$(call kit_stage,sfu_top,round3,route,round2,$(KIT_ROUND3_START),$(call kit_round,3,$(KIT_ROUND2_START),$(KIT3_TOP_EDITS)) && \
	  cp $(call kit_results,sfu_top)/5_4_eco_routed.odb $(call kit_results,sfu_top)/$(KIT_ROUND3_START),$(eco_files) \
	  $(KIT3_TOP_EDITS) eco/kit_repeat.tcl eco/pin_room.tcl eco/pin_check.tcl eco/route_retry.tcl eco/route_resume.tcl eco/route_again.sh \
	  $(BUILD)/sfu_part_eco/results/asap7/sfu_part/base/sfu_part_slow.lib)
	$(call kit_stage,sfu_top,round4,route,round3,$(KIT_ROUND4_RESULT),$(call kit_round,4,$(KIT_ROUND3_START),$(KIT4_TOP_EDITS)) && \
	  cp $(call kit_results,sfu_top)/5_route.odb $(call kit_results,sfu_top)/$(KIT_ROUND4_RESULT),$(eco_files) \
	  $(KIT4_TOP_EDITS) eco/port_path.tcl eco/pin_room.tcl eco/pin_check.tcl eco/route_retry.tcl eco/route_resume.tcl eco/route_again.sh \
	  $(BUILD)/sfu_part_eco/results/asap7/sfu_part/base/sfu_part_slow.lib)
	$(call kit_stage,sfu_top,round5,route,round4,$(KIT_ROUND5_RESULT),$(call kit_round,5,$(KIT_ROUND4_RESULT),$(KIT5_TOP_EDITS),untimed) && \
	  cp $(call kit_results,sfu_top)/5_route.odb $(call kit_results,sfu_top)/$(KIT_ROUND5_RESULT),$(eco_files) \
	  $(KIT5_TOP_EDITS) eco/kit_repeat.tcl eco/slew_fix.tcl eco/pin_room.tcl eco/pin_check.tcl eco/route_retry.tcl eco/route_resume.tcl \
	  eco/route_again.sh $(BUILD)/sfu_part_eco/results/asap7/sfu_part/base/sfu_part_slow.lib)
	$(call kit_stage,sfu_top,round6,route,round5,$(KIT_ROUND6_RESULT),$(call kit_round,6,$(KIT_ROUND5_RESULT),$(KIT6_TOP_EDITS)) && \
	  cp $(call kit_results,sfu_top)/5_route.odb $(call kit_results,sfu_top)/$(KIT_ROUND6_RESULT),$(eco_files) \
	  $(KIT6_TOP_EDITS) eco/port_path.tcl eco/pin_room.tcl eco/pin_check.tcl eco/route_retry.tcl eco/route_resume.tcl \
	  eco/route_again.sh $(BUILD)/sfu_part_eco/results/asap7/sfu_part/base/sfu_part_slow.lib)
	$(call kit_stage,sfu_top,trunk,route,round6,5_route.odb,$(call eco_hold_ends,$(call kit_orfs,sfu_top,$(KIT_PART_VIEWS) \
	  ECO_START=$(KIT_ROUND6_RESULT)),$(call kit_objects,sfu_top),KIT_TOP_HOLD,eco_after.spef) \
	  $(call kit_orfs,sfu_top,$(KIT_PART_VIEWS) ECO_START=$(KIT_ROUND6_RESULT) ECO_SPEF=$(call kit_objects,sfu_top)/eco_after.spef \
	  ECO_RESULT=5_6_trunk.odb 'ECO_HOLD_ENDS=$(call eco_hold_tables,$(call kit_objects,sfu_top))' \
	  RUN_SCRIPT=$(CURDIR)/eco/trunk_vt.tcl RUN_LOG_NAME_STEM=5_6_trunk_vt run) && \
	  $(call eco_hold_ends,$(call kit_orfs,sfu_top,$(KIT_PART_VIEWS) ECO_START=5_6_trunk.odb),$(call kit_objects,sfu_top),KIT_TOP_HOLD,eco_after.spef) \
	  $(call kit_orfs,sfu_top,$(KIT_PART_VIEWS) ECO_START=5_6_trunk.odb ECO_SPEF=$(call kit_objects,sfu_top)/eco_after.spef \
	  ECO_RESULT=5_route.odb 'ECO_HOLD_ENDS=$(call eco_hold_tables,$(call kit_objects,sfu_top))' \
	  RUN_SCRIPT=$(CURDIR)/eco/trunk_corners.tcl RUN_LOG_NAME_STEM=5_8_align run),$(trunk_files) eco/trunk_corners.tcl \
	  $(BUILD)/sfu_part_eco/results/asap7/sfu_part/base/sfu_part_slow.lib)
	$(call kit_stage,sfu_top,final,final,trunk,6_final.gds,$(call kit_orfs,sfu_top,$(KIT_PART_VIEWS) \
	  ADDITIONAL_GDS=$(BUILD)/sfu_part_eco/results/asap7/sfu_part/base/6_final.gds do-finish do-gds), \
	  flow/common/pre_final.tcl $(BUILD)/sfu_part_eco/results/asap7/sfu_part/base/6_final.gds)
	$(foreach corner,slow fast typical,$(call kit_stage,sfu_top,abstract_$(corner),final,final,sfu_top_$(corner).lib, \
	  $(call kit_orfs,sfu_top,$(KIT_PART_VIEWS) ABSTRACT_CORNER=$(corner) ABSTRACT_ODB=6_final.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(corner) run),flow/common/abstract.tcl \
	  constraints/sfu_top.sdc) &&) true

kit-eco: part-kit-eco top-kit-eco

# the ECO's own targets at both levels: instances changed, banned instances, SRAMs and outline
check-eco: check-eco-part check-eco-top
check-eco-part:
	$(call eco_check,sfu_part)
check-eco-top:
	$(call eco_check,sfu_top)

# the kit update, derived from the installed platform on every run, and the scaled extraction rules
# checked on a routed database
KIT_CHECK_ODB ?= $(call results,sfu_part)/6_final.odb

.PHONY: kit-update kit-update-check

kit-update:
	$(PYTHON) eco/kit_update.py --out $(KIT_UPDATE)

kit-update-check: kit-update
	$(PYTHON) eco/kit_update.py --out $(KIT_UPDATE) --check $(KIT_CHECK_ODB)

# hand-off views of each level under build/handoff: GDS, final netlist, LEF abstract, Liberty at SS, TT and
# FF (each written in a session of its own from the constraints without set_driving_cell), the SDC of each
# mode, and the final SPEF under each corner's name, since one set of extraction rules serves every corner
HANDOFF := $(BUILD)/handoff

# block, results folder, hand-off folder (the block's name unless given)
handoff_dir = $(HANDOFF)/$(or $(3),$(1))
handoff_copy = mkdir -p $(handoff_dir) && \
  cp $(2)/6_final.gds $(2)/6_final.v $(2)/$(1).lef $(handoff_dir)/ && \
  for corner in slow typical fast; do cp $(2)/$(1)_$$corner.lib $(handoff_dir)/; done && \
  for corner in SS TT FF; do cp $(2)/6_final.spef $(handoff_dir)/$(1)_$$corner.spef; done && \
  cp constraints/$(1).sdc $(handoff_dir)/$(1).func.sdc && cp constraints/$(1).shift.sdc $(handoff_dir)/$(1).shift.sdc

.PHONY: handoff handoff-part handoff-top handoff-part-eco handoff-top-eco top-abstract

handoff: handoff-part handoff-top handoff-part-eco handoff-top-eco

# the kit-update ECO's views, from its own build folders, with SPEF from the update's extraction rules
handoff-part-eco: part-kit-eco
	$(call handoff_copy,sfu_part,$(BUILD)/sfu_part_eco/results/asap7/sfu_part/base,sfu_part_eco)

handoff-top-eco: top-kit-eco
	$(call handoff_copy,sfu_top,$(BUILD)/sfu_top_eco/results/asap7/sfu_top/base,sfu_top_eco)

handoff-part: part-abstract
	$(call handoff_copy,sfu_part,$(call results,sfu_part))

# the top's views, one corner a session, as for the partition
top-abstract: top-final
	$(foreach corner,slow fast typical,$(call stage,sfu_top,abstract_$(corner),final,final,sfu_top_$(corner).lib, \
	  ABSTRACT_CORNER=$(corner) ABSTRACT_ODB=6_final.odb RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$(corner) run,flow/common/abstract.tcl constraints/sfu_top.sdc) &&) true

handoff-top: top-abstract
	$(call handoff_copy,sfu_top,$(call results,sfu_top))
