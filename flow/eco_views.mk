# Views of the changed slice for the cluster, written as the frozen slice's
# are: the abstract and a timing model at each corner, each corner in a
# session of its own, from the routed database and its extracted parasitics,
# and the port constraints of each mode from the slow corner's session. The
# square cluster places the changed slice mirrored in its south row, so the
# changed slice's abstract allows MX (symmetry in X).
TC_SLICE_ECO_SYMMETRY := X

TC_SLICE_ECO_VIEW_SPEF := $(TC_SLICE_ECO_BUILD)/$(TC_SLICE_VIEW_STAGE).spef
TC_SLICE_ECO_VIEWS := $(TC_SLICE_ECO_BUILD)/tc_slice.lef \
  $(foreach corner,$(TC_SLICE_CORNERS),$(TC_SLICE_ECO_BUILD)/tc_slice_$(corner).lib)
TC_SLICE_ECO_PORT_SDCS := $(foreach mode,$(VIEW_MODES),$(TC_SLICE_ECO_BUILD)/tc_slice_ports_$(mode).sdc)

.PHONY: tc_slice_eco-views tc_slice_eco-lef tc_slice_eco-lef-bad
tc_slice_eco-views: $(TC_SLICE_ECO_VIEWS)

$(TC_SLICE_ECO_BUILD)/views.stamp: $(TC_SLICE_ECO_BUILD)/$(TC_SLICE_VIEW_STAGE).odb $(TC_SLICE_ECO_VIEW_SPEF) FORCE
	@STAMP_TEXT="$(TC_SLICE_VIEW_STAGE) $(TC_SLICE_CORNERS) $(TC_SLICE_INSERTION_PS) $(VIEW_MODES) $(TC_SLICE_ECO_SYMMETRY)" \
	  flow/stamp.sh $@ $(TC_SLICE_ECO_BUILD)/$(TC_SLICE_VIEW_STAGE).odb $(TC_SLICE_ECO_VIEW_SPEF) flow/lib/views.tcl \
	  $(TC_SLICE_LAYOUT_COMMON)

$(TC_SLICE_ECO_VIEWS) $(TC_SLICE_ECO_PORT_SDCS) &: $(TC_SLICE_ECO_BUILD)/views.stamp
	$(foreach corner,$(TC_SLICE_CORNERS),$(call view_session,$(TC_SLICE_ECO_BUILD),tc_slice,$(corner),$(call tc_slice_insertion,$(corner)),$(TC_SLICE_VIEW_STAGE),$(TC_SLICE_ECO_VIEW_SPEF),\
	  $(tc_slice_eco_env) VIEW_LEF_SYMMETRY=$(TC_SLICE_ECO_SYMMETRY));)

# The change keeps the slice's outline and pins, so the changed abstract must
# give the frozen one's size and every pin with the same shapes. Obstructions
# may differ.
# $(call lef_outline_pins,LEF): the size and the pin statements of an abstract
lef_outline_pins = sed -n '/^ *SIZE /p; /^ *PIN /,/^ *END [^ ]/p' $(1)

# $(call lef_match,FROZEN,CHANGED,PREFIX): compares the two, listing both and
# their difference under PREFIX; an abstract without a size or pins fails
lef_match = $(call lef_outline_pins,$(1)) > $(3).frozen.txt && $(call lef_outline_pins,$(2)) > $(3).changed.txt \
  && grep -q '^ *SIZE ' $(3).frozen.txt && grep -q '^ *PIN ' $(3).frozen.txt \
  || { echo "FAIL: no size or no pins read from $(1)"; exit 1; }; \
  if diff $(3).frozen.txt $(3).changed.txt > $(3).diff; \
  then echo "ok: $(2) has the outline and the $$(grep -c '^ *PIN ' $(3).frozen.txt) pins of $(1)"; \
  else head -n 20 $(3).diff; echo "FAIL: $(2) differs from $(1) in outline or pins, see $(3).diff"; exit 1; fi

tc_slice_eco-lef: $(TC_SLICE_BUILD)/tc_slice.lef $(TC_SLICE_ECO_BUILD)/tc_slice.lef
	@$(call lef_match,$(TC_SLICE_BUILD)/tc_slice.lef,$(TC_SLICE_ECO_BUILD)/tc_slice.lef,$(TC_SLICE_ECO_BUILD)/lef_match)

# the comparison on the frozen abstract with one pin moved to another layer,
# which it must fail
TC_SLICE_ECO_LEF_BAD := $(TC_SLICE_ECO_BUILD)/bad
tc_slice_eco-lef-bad: $(TC_SLICE_BUILD)/tc_slice.lef
	@mkdir -p $(TC_SLICE_ECO_LEF_BAD)
	sed -f tests/cases/tc_slice_lef_pin_layer.sed $< > $(TC_SLICE_ECO_LEF_BAD)/tc_slice.lef
	@( $(call lef_match,$<,$(TC_SLICE_ECO_LEF_BAD)/tc_slice.lef,$(TC_SLICE_ECO_LEF_BAD)/lef_match) ) \
	  > $(TC_SLICE_ECO_LEF_BAD)/lef_match.log 2>&1; \
	  code=$$?; cat $(TC_SLICE_ECO_LEF_BAD)/lef_match.log; \
	  if [ $$code -ne 0 ] && grep -q '^FAIL: .* differs from' $(TC_SLICE_ECO_LEF_BAD)/lef_match.log; \
	  then echo "abstract comparison fails on the moved pin, as it must"; \
	  else echo "abstract comparison missed the moved pin"; exit 1; fi
