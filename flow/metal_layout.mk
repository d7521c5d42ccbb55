# The metal-only change on the routed spare slice, which is only read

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

tc_slice_metal-bad: tc_slice_metal-eco-bad tc_slice_metal-compare-bad
