# A2: layout revision 2 of revision A, a new layout of all layers with the rows held back from the
# die edges. Its databases are the layout stages' own, in build/LEVEL.

# RTL of the delivered revisions' sign-off: a copy of the frozen RTL with the patches in eco/rtl/
# applied. They change assertions only, so the netlists of revision A stay its implementation.
PATCHED_RTL := build/patched
PATCHED_SOURCE := $(PATCHED_RTL)/rtl/patched
$(PATCHED_SOURCE): $(shell find rtl -type f) $(wildcard eco/rtl/*.patch)
	rm -rf $(PATCHED_RTL)
	mkdir -p $(PATCHED_RTL)
	cp -r rtl $(PATCHED_RTL)/rtl
	for patch in $(sort $(wildcard eco/rtl/*.patch)); do patch -d $(PATCHED_RTL) -p1 < $$patch || exit 1; done
	touch $@

# whole sign-off of one level of A2
.PHONY: $(addprefix signoff-a2-,$(LEVELS))
$(addprefix signoff-a2-,$(LEVELS)): signoff-a2-%: gds-% $(PATCHED_SOURCE)
	signoff run signoff/$*.a2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$*-a2

# the project's own checks on A2
.PHONY: checks-a2 check-pins
checks-a2: all check-pins
	$(MAKE) -k checks

# Every signal pin of each level's final layout with the direction, layer, place and box of the
# level's pin list, which holds revision A's as released: A2's and the delivered layouts'. The
# layouts with the overflow mark take the lists in flow/pins/overflow where a level has one,
# revision A's with the bank's new pin.
PIN_BUILDS ?= build build/a3 build/revb build/revc build/a5 build/b5 build/c5
check-pins: all $(filter-out build,$(notdir $(PIN_BUILDS)))
	status=0; \
	for root in $(PIN_BUILDS); do for level in $(LEVELS); do \
	  list=flow/pins/$$level.pins; \
	  case $$root in */[abc][45]) if [ -f flow/pins/overflow/$$level.pins ]; then list=flow/pins/overflow/$$level.pins; fi;; esac; \
	  python3 scripts/pin_list.py compare $$list $$root/$$level/final.def || status=1; \
	done; done; \
	exit $$status

# Every shape of each level's GDS and LEF within its die: make check-die-shapes for the delivered
# layouts, DIE_SHAPES_BUILD=build for A2's alone
DIE_SHAPES_BUILD ?= build/a5 build/b5 build/c5
.PHONY: check-die-shapes
check-die-shapes:
	status=0; \
	for root in $(DIE_SHAPES_BUILD); do for level in $(LEVELS); do \
	  $(KLAYOUT_PYTHON) scripts/check_die_shapes.py --def $$root/$$level/final.def --gds $$root/$$level/final.gds \
	    --lef $$root/$$level/abstract/$$level.lef --macro $$level || status=1; \
	done; done; \
	exit $$status
