# The metal-only change on the routed spare slice, which is only read.
# Outside the build: the metal version is now laid out afresh
# (flow/metal_cluster.mk), and this stage, whose traces expect the spare
# slice's netlist of commit bd5ac37, runs at that commit.

TC_SLICE_METAL_BUILD := build/metal/tc_slice
TC_SLICE_METAL_START := $(TC_SLICE_SPARE_BUILD)
TC_SLICE_METAL_SETTINGS := flow/tc_slice_metal/setup.tcl
TC_SLICE_METAL_FINAL := $(addprefix $(TC_SLICE_METAL_BUILD)/final.,odb def v spef gds)

# The spare slice is made by its own targets, which a caller may leave out
# (METAL_SPARE_GOAL=) where that build is someone else's to remake
METAL_SPARE_GOAL ?= tc_slice_spare-final

tc_slice_metal_env = DESIGN_TOP=tc_slice BUILD_DIR=$(TC_SLICE_METAL_BUILD) LEVEL_SETTINGS=$(TC_SLICE_METAL_SETTINGS) \
  VT_FLAVOURS="$(TC_SLICE_VT) $(TC_SLICE_CLOCK_VT)" MACRO_MASTERS="$(TC_SLICE_MACROS)" \
  SDC_FILES="$(LP_CONSTRAINTS)/tc_slice_func.sdc" DONT_USE_CELLS="$(TC_SLICE_DONT_USE)"
TC_SLICE_METAL_COMMON := flow/lib/common.tcl flow/tc_slice/setup.tcl flow/tc_slice_lp/setup.tcl \
  flow/tc_slice_spare/setup.tcl flow/tc_slice_spare/spares.tcl flow/lib/spares.tcl flow/tc_slice/scan.tcl \
  flow/lib/scan.tcl $(TC_SLICE_METAL_SETTINGS) flow/tc_slice_metal/trace.tcl \
  $(LP_CONSTRAINTS)/tc_slice_func.sdc tools/tools.mk tools/stage.tcl
TC_SLICE_METAL_BASE := $(addprefix $(TC_SLICE_METAL_START)/,final.odb final.def final.spef spares.tsv)

# Layout checks of the stages. The patched database has the touched nets
# without wires. The router's session ends on its own checks: with every other
# net's wires held as special wiring over the cells' pins, the placement check
# there fails on them as on a supply grid.
LAYOUT_CHECKS_METAL_ECO := placement power_grid
LAYOUT_CHECKS_METAL_ROUTE :=

.PHONY: tc_slice_metal-eco tc_slice_metal-views tc_slice_metal-equiv tc_slice_metal-picture \
  tc_slice_metal-eco-bad tc_slice_metal-compare-bad tc_slice_metal-bad
tc_slice_metal-eco: $(TC_SLICE_METAL_FINAL) $(TC_SLICE_METAL_BUILD)/layers.txt $(TC_SLICE_METAL_BUILD)/masks.txt \
  $(TC_SLICE_METAL_BUILD)/share_path.txt

# Inside the spare slice's own make, which builds these files, the rule
# would call that make again without end
ifneq ($(TC_SLICE_BUILD),$(TC_SLICE_SPARE_BUILD))
$(TC_SLICE_METAL_BASE): $(METAL_SPARE_GOAL)
endif

# the change's connections, and the database without wires on the nets it touched
$(TC_SLICE_METAL_BUILD)/eco.stamp: $(TC_SLICE_METAL_BASE) FORCE
	@flow/stamp.sh $@ $(TC_SLICE_METAL_BASE) flow/tc_slice_metal/eco.tcl $(TC_SLICE_METAL_COMMON)

$(TC_SLICE_METAL_BUILD)/patched.def $(TC_SLICE_METAL_BUILD)/touched_nets.txt $(TC_SLICE_METAL_BUILD)/spares_used.tsv \
  $(TC_SLICE_METAL_BUILD)/metal.cells.txt $(TC_SLICE_METAL_BUILD)/dont_touch.txt &: \
  $(TC_SLICE_METAL_BUILD)/eco.stamp
	$(tc_slice_metal_env) METAL_START=$(TC_SLICE_METAL_START)/final.odb \
	  $(call timed,$(TC_SLICE_METAL_BUILD)/eco,$(call LAYOUT_STAGE,flow/tc_slice_metal/eco.tcl,$(LAYOUT_CHECKS_METAL_ECO)))

# the touched nets alone, routed with every other net held
$(TC_SLICE_METAL_BUILD)/routed.def: $(TC_SLICE_METAL_BUILD)/patched.def flow/tc_slice_metal/route.tcl $(TC_SLICE_METAL_COMMON)
	$(tc_slice_metal_env) \
	  $(call timed,$(TC_SLICE_METAL_BUILD)/route,$(call LAYOUT_STAGE,flow/tc_slice_metal/route.tcl,$(LAYOUT_CHECKS_METAL_ROUTE)))

$(TC_SLICE_METAL_BUILD)/final.def: $(TC_SLICE_METAL_BUILD)/routed.def flow/def_splice.py
	python3 flow/def_splice.py splice --patched $(TC_SLICE_METAL_BUILD)/patched.def \
	  --routed $(TC_SLICE_METAL_BUILD)/routed.def --nets $(TC_SLICE_METAL_BUILD)/touched_nets.txt --output $@

# Nothing but the touched nets differs from the spare slice, with the shapes
# that they added and removed on each layer
$(TC_SLICE_METAL_BUILD)/layers.txt: $(TC_SLICE_METAL_BUILD)/final.def
	python3 flow/def_splice.py compare --start $(TC_SLICE_METAL_START)/final.def --changed $< \
	  --nets $(TC_SLICE_METAL_BUILD)/touched_nets.txt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --report $@

# The masks themselves: the layers on which the GDS differs from the spare
# slice's. A via's bottom enclosure counts on its metal layer in the DEF, but
# may lie inside a cell's pin and leave that mask as it was.
$(TC_SLICE_METAL_BUILD)/masks.txt: $(TC_SLICE_METAL_BUILD)/final.gds $(TC_SLICE_METAL_START)/final.gds \
  flow/tc_slice_metal/masks.py
	$(call timed,$(TC_SLICE_METAL_BUILD)/masks,klayout -zz -r flow/tc_slice_metal/masks.py \
	  -rd start=$(TC_SLICE_METAL_START)/final.gds -rd changed=$< -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=$@)

# the database read back, its netlist, parasitics and timing, then the GDS
$(filter-out %.def %.gds,$(TC_SLICE_METAL_FINAL)) &: $(TC_SLICE_METAL_BUILD)/final.def flow/tc_slice_metal/finish.tcl \
  $(TC_SLICE_METAL_COMMON)
	$(tc_slice_metal_env) \
	  $(call timed,$(TC_SLICE_METAL_BUILD)/final,$(call LAYOUT_STAGE,flow/tc_slice_metal/finish.tcl,$(LAYOUT_CHECKS_ROUTE)))

$(TC_SLICE_METAL_BUILD)/final.gds: $(TC_SLICE_METAL_BUILD)/final.def flow/merge_gds.py
	$(call timed,$(TC_SLICE_METAL_BUILD)/gds,$(MERGE_GDS) -rd def=$< \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TC_SLICE_LEFS) $(TC_SLICE_CLOCK_LEFS)" \
	  -rd gds="$(TC_SLICE_GDS)" -rd top=tc_slice -rd out=$@)

# The share path before and after the change, for the run record
tc_slice_metal_share_path = $(tc_slice_metal_env) SHARE_PATH_DB=$(1)/final.odb SHARE_PATH_SPEF=$(1)/final.spef \
  SHARE_PATH_REPORT=$(2) $(call timed,$(basename $(2)),$(call LAYOUT_SCRIPT,flow/tc_slice_metal/share_path.tcl))
$(TC_SLICE_METAL_BUILD)/share_path.txt: $(TC_SLICE_METAL_FINAL) $(TC_SLICE_METAL_BASE) flow/tc_slice_metal/share_path.tcl
	$(call tc_slice_metal_share_path,$(TC_SLICE_METAL_START),$(TC_SLICE_METAL_BUILD)/share_path_spare.txt)
	$(call tc_slice_metal_share_path,$(TC_SLICE_METAL_BUILD),$(TC_SLICE_METAL_BUILD)/share_path_metal.txt)
	{ echo "spare slice"; cat $(TC_SLICE_METAL_BUILD)/share_path_spare.txt; echo; echo "metal slice"; \
	  cat $(TC_SLICE_METAL_BUILD)/share_path_metal.txt; } > $@

# abstract and timing views, one corner a session as the slice's own
TC_SLICE_METAL_SPEF := $(TC_SLICE_METAL_BUILD)/final.spef
TC_SLICE_METAL_VIEWS := $(TC_SLICE_METAL_BUILD)/tc_slice.lef $(foreach corner,$(TC_SLICE_CORNERS),$(TC_SLICE_METAL_BUILD)/tc_slice_$(corner).lib)
tc_slice_metal-views: $(TC_SLICE_METAL_VIEWS)

$(TC_SLICE_METAL_BUILD)/views.stamp: $(TC_SLICE_METAL_FINAL) FORCE
	@STAMP_TEXT="$(TC_SLICE_CORNERS) $(VIEW_MODES)" flow/stamp.sh $@ $(TC_SLICE_METAL_BUILD)/final.odb \
	  $(TC_SLICE_METAL_BUILD)/final.spef flow/lib/views.tcl $(TC_SLICE_METAL_COMMON)

$(TC_SLICE_METAL_VIEWS) &: $(TC_SLICE_METAL_BUILD)/views.stamp
	$(foreach corner,$(TC_SLICE_CORNERS),$(call view_session,$(TC_SLICE_METAL_BUILD),tc_slice,$(corner),,final,$(TC_SLICE_METAL_SPEF),\
	  $(tc_slice_metal_env));)

# The routed netlist against the patched RTL with scan held off; the clock
# tree's SLVT cells join the views. The proof runs without the spare slice's
# synthesis stages, which describe the design before the change.
TC_SLICE_METAL_RTL = $(call design_files,designs/tc_slice_metal.json)
TC_SLICE_METAL_LIBS := $(call asap7_cell_libs,$(TC_SLICE_VT) $(TC_SLICE_CLOCK_VT)) \
  $(foreach macro,$(TC_SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
tc_slice_metal-equiv: $(TC_SLICE_METAL_BUILD)/final.v metal-src
	rm -rf $(TC_SLICE_METAL_BUILD)/stages
	$(call timed,$(TC_SLICE_METAL_BUILD)/equiv_final,$(call EQUIVALENCE,tc_slice,$(TC_SLICE_METAL_BUILD),final,\
	  $(TC_SLICE_METAL_RTL),$(TC_SLICE_METAL_LIBS)))

# Picture of the change by the late change's own picture script: the spares
# that it put to use in the first highlight colour, the reconnected OR3 in the
# second
TC_SLICE_METAL_PICTURE ?= $(TC_SLICE_METAL_BUILD)/metal_region.png
tc_slice_metal-picture: $(TC_SLICE_METAL_BUILD)/final.def
	PICTURE_LEFS="$(TC_SLICE_LEFS) $(TC_SLICE_CLOCK_LEFS)" PICTURE_DEF=$< \
	  PICTURE_CELLS=$(TC_SLICE_METAL_BUILD)/metal.cells.txt PICTURE=$(TC_SLICE_METAL_PICTURE) \
	  PICTURE_WIDTH=800 PICTURE_MARGIN=6 \
	  $(call timed,$(TC_SLICE_METAL_BUILD)/picture,env QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/eco/picture.tcl)

# The stage's own checks on bad inputs. Run on the metal slice, where the cut
# bank's conflict term already passes through a spare gate, the change must
# stop as it finds no OR3 input with that term's fan-in.
# The comparison must fail on the metal slice's DEF with one wire of an
# untouched clock net taken out (tests/cases/metal_untouched_wire.sed).
TC_SLICE_METAL_BAD := $(TC_SLICE_METAL_BUILD)/bad
tc_slice_metal-eco-bad: $(TC_SLICE_METAL_FINAL)
	@mkdir -p $(TC_SLICE_METAL_BAD); status=0; \
	  $(tc_slice_metal_env) BUILD_DIR=$(TC_SLICE_METAL_BAD) METAL_START=$(TC_SLICE_METAL_BUILD)/final.odb \
	  $(call LAYOUT_STAGE,flow/tc_slice_metal/eco.tcl,$(LAYOUT_CHECKS_METAL_ECO)) > $(TC_SLICE_METAL_BAD)/eco.log 2>&1 \
	  || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'metal: 0 inputs of .* are the conflict term of bank' $(TC_SLICE_METAL_BAD)/eco.log; \
	  then echo "the change stops on the wired metal slice, as it must"; \
	  else tail -n 5 $(TC_SLICE_METAL_BAD)/eco.log; echo "the change did not stop on the wired metal slice"; exit 1; fi

tc_slice_metal-compare-bad: $(TC_SLICE_METAL_BUILD)/final.def
	@mkdir -p $(TC_SLICE_METAL_BAD)
	sed -f tests/cases/metal_untouched_wire.sed $(TC_SLICE_METAL_BUILD)/final.def > $(TC_SLICE_METAL_BAD)/final.def
	@if cmp -s $(TC_SLICE_METAL_BUILD)/final.def $(TC_SLICE_METAL_BAD)/final.def; then \
	  echo "tests/cases/metal_untouched_wire.sed changes nothing"; exit 1; fi
	@status=0; python3 flow/def_splice.py compare --start $(TC_SLICE_METAL_START)/final.def \
	  --changed $(TC_SLICE_METAL_BAD)/final.def --nets $(TC_SLICE_METAL_BUILD)/touched_nets.txt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef > $(TC_SLICE_METAL_BAD)/compare.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'net clknet_leaf_70_clk changed' $(TC_SLICE_METAL_BAD)/compare.log; \
	  then echo "the comparison fails on the clock wire taken out, as it must"; \
	  else tail -n 5 $(TC_SLICE_METAL_BAD)/compare.log; echo "the comparison missed the clock wire taken out"; exit 1; fi

# The routing session, the splice and the final stage on bad inputs, each of
# which must stop on its own check, in a folder of its own under
# $(TC_SLICE_METAL_BAD):
# - route-touched: a held net named as touched, which has wires
# - route-short: an M1 wire of another net laid along a spare pin that the
#   change uses (tests/cases/metal_short.py), so the router leaves a short
# - splice-wired: the splice given the routed metal slice as its patched
#   DEF, in which the touched nets have wires already
# - splice-unrouted: the routed DEF with a touched net's wiring taken out
# - finish-short: the spliced layout with that M1 wire in it
# - finish-timing: the final layout timed at a clock 100 ps shorter, with
#   the interface constraints that the clock's file reads beside it
METAL_SHORT_PIN := spare_config_nand0 B
METAL_HELD_NET := _00001_
metal_bad_dir = $(TC_SLICE_METAL_BAD)/$(1)
# $(call metal_bad_expect,CASE,PATTERN): the case's exit status in $$status
# and log must show its check's stop
metal_bad_expect = if [ $$status -ne 0 ] && grep -q $(2) $(call metal_bad_dir,$(1))/run.log; \
  then echo "$(1): stops on its check, as it must"; \
  else tail -n 5 $(call metal_bad_dir,$(1))/run.log; echo "$(1): did not stop on its check"; exit 1; fi
# $(call metal_bad_stage,CASE,SCRIPT,ENV): a stage of the change in the case's folder
metal_bad_stage = status=0; $(tc_slice_metal_env) BUILD_DIR=$(call metal_bad_dir,$(1)) $(3) \
  $(call LAYOUT_STAGE,$(2),) > $(call metal_bad_dir,$(1))/run.log 2>&1 || status=$$?

.PHONY: tc_slice_metal-route-bad tc_slice_metal-splice-bad tc_slice_metal-finish-bad
tc_slice_metal-route-bad: $(TC_SLICE_METAL_BUILD)/patched.def $(TC_SLICE_METAL_BUILD)/final.def
	@rm -rf $(call metal_bad_dir,route-touched) $(call metal_bad_dir,route-short)
	@mkdir -p $(call metal_bad_dir,route-touched) $(call metal_bad_dir,route-short)
	@cp $(TC_SLICE_METAL_BUILD)/patched.def $(call metal_bad_dir,route-touched)/
	@{ cat $(TC_SLICE_METAL_BUILD)/touched_nets.txt; echo $(METAL_HELD_NET); } > $(call metal_bad_dir,route-touched)/touched_nets.txt
	@$(call metal_bad_stage,route-touched,flow/tc_slice_metal/route.tcl); \
	  $(call metal_bad_expect,route-touched,'metal: touched net $(METAL_HELD_NET) is not in the patched layout without wires')
	@python3 tests/cases/metal_short.py $(TC_SLICE_METAL_BUILD)/patched.def $(call metal_bad_dir,route-short)/patched.def \
	  $(TC_SLICE_METAL_BUILD)/final.def $(METAL_SHORT_PIN)
	@cp $(TC_SLICE_METAL_BUILD)/touched_nets.txt $(call metal_bad_dir,route-short)/
	@$(call metal_bad_stage,route-short,flow/tc_slice_metal/route.tcl); \
	  $(call metal_bad_expect,route-short,'metal: the router left violations')

tc_slice_metal-splice-bad: $(TC_SLICE_METAL_BUILD)/routed.def $(TC_SLICE_METAL_BUILD)/final.def
	@rm -rf $(call metal_bad_dir,splice-wired) $(call metal_bad_dir,splice-unrouted)
	@mkdir -p $(call metal_bad_dir,splice-wired) $(call metal_bad_dir,splice-unrouted)
	@net=$$(head -n 1 $(TC_SLICE_METAL_BUILD)/touched_nets.txt); \
	  status=0; python3 flow/def_splice.py splice --patched $(TC_SLICE_METAL_BUILD)/final.def \
	  --routed $(TC_SLICE_METAL_BUILD)/routed.def --nets $(TC_SLICE_METAL_BUILD)/touched_nets.txt \
	  --output $(call metal_bad_dir,splice-wired)/final.def > $(call metal_bad_dir,splice-wired)/run.log 2>&1 || status=$$?; \
	  $(call metal_bad_expect,splice-wired,"net $$net has wiring in the patched DEF")
	@net=$$(head -n 1 $(TC_SLICE_METAL_BUILD)/touched_nets.txt); \
	  awk -v net="$$net" '$$1 == "-" && $$2 == net { inside = 1 } \
	    inside && /^ *(\+ ROUTED|NEW) / { if (/;$$/) print "      ;"; next } \
	    inside && /;$$/ { inside = 0 } { print }' $(TC_SLICE_METAL_BUILD)/routed.def > $(call metal_bad_dir,splice-unrouted)/routed.def; \
	  if cmp -s $(TC_SLICE_METAL_BUILD)/routed.def $(call metal_bad_dir,splice-unrouted)/routed.def; then \
	    echo "splice-unrouted: no wiring of $$net taken out"; exit 1; fi; \
	  status=0; python3 flow/def_splice.py splice --patched $(TC_SLICE_METAL_BUILD)/patched.def \
	  --routed $(call metal_bad_dir,splice-unrouted)/routed.def --nets $(TC_SLICE_METAL_BUILD)/touched_nets.txt \
	  --output $(call metal_bad_dir,splice-unrouted)/final.def > $(call metal_bad_dir,splice-unrouted)/run.log 2>&1 || status=$$?; \
	  $(call metal_bad_expect,splice-unrouted,"net $$net has no wiring in the routed DEF")

tc_slice_metal-finish-bad: $(TC_SLICE_METAL_BUILD)/final.def
	@rm -rf $(call metal_bad_dir,finish-short) $(call metal_bad_dir,finish-timing)
	@mkdir -p $(call metal_bad_dir,finish-short) $(call metal_bad_dir,finish-timing)
	@python3 tests/cases/metal_short.py $(TC_SLICE_METAL_BUILD)/final.def $(call metal_bad_dir,finish-short)/final.def \
	  $(TC_SLICE_METAL_BUILD)/final.def $(METAL_SHORT_PIN)
	@cp $(TC_SLICE_METAL_BUILD)/dont_touch.txt $(call metal_bad_dir,finish-short)/
	@$(call metal_bad_stage,finish-short,flow/tc_slice_metal/finish.tcl); \
	  $(call metal_bad_expect,finish-short,'metal: the spliced layout has violations')
	@cp $(TC_SLICE_METAL_BUILD)/final.def $(TC_SLICE_METAL_BUILD)/dont_touch.txt $(LP_CONSTRAINTS)/tc_slice_interface.sdc \
	  $(call metal_bad_dir,finish-timing)/
	@sed 's/^create_clock -name clk -period 1000 /create_clock -name clk -period 900 /' $(LP_CONSTRAINTS)/tc_slice_func.sdc \
	  > $(call metal_bad_dir,finish-timing)/tc_slice_func.sdc
	@if cmp -s $(LP_CONSTRAINTS)/tc_slice_func.sdc $(call metal_bad_dir,finish-timing)/tc_slice_func.sdc; then \
	  echo "finish-timing: the clock's period line was not found"; exit 1; fi
	@$(call metal_bad_stage,finish-timing,flow/tc_slice_metal/finish.tcl,SDC_FILES=$(call metal_bad_dir,finish-timing)/tc_slice_func.sdc); \
	  $(call metal_bad_expect,finish-timing,'metal: setup -[0-9.]* ps and hold')

tc_slice_metal-bad: tc_slice_metal-eco-bad tc_slice_metal-compare-bad tc_slice_metal-route-bad tc_slice_metal-splice-bad \
  tc_slice_metal-finish-bad
