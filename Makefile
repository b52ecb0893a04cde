SIGNOFF := signoff
empty :=
space := $(empty) $(empty)
PYTHON := python3
OUT := build/signoff

.PHONY: ci test-model sweep bench slice-place top-synth early floorplan-check picture picture-routed picture-top clean layout signoff signoff-slice signoff-slice-run signoff-top-run scan-sim-slice scan-sim-top signoff-flat signoff-build signoff-judge view-compare-top flat-spef flat-timing level-figures handoff view-compare

# CONTINUOUS INTEGRATION
ci: bench sweep test-model floorplan-check early

bench:
	$(SIGNOFF) run signoff/graupel_pbc.toml --only lock,design,bench,coverage,mutants -j 6 --out $(OUT)/ci_top
	$(SIGNOFF) run signoff/pbc_slice.toml --only lock,design,coverage --out $(OUT)/ci_slice

test-model:
	$(PYTHON) -m pytest -q model

# FULL WIDTH SWEEP
# The even sweep on every screen width from 8 to 64 columns, about a minute
# of simulation and too long for the sign-off runs, which take a few widths.
# The bench is built with Verilator as sign-off builds it, packages first,
# with the project's clock gate models and the kit's tie cells.
SWEEP := build/sweep
FLOW_HOME ?= /opt/orfs/flow
KIT_SIMPLE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
sweep_sources = $(shell $(PYTHON) -c 'import json; d = json.load(open("designs/graupel_pbc.json")); f = d["files"] + d["bench"]["files"]; print(" ".join(sorted(f, key=lambda n: not n.endswith("_pkg.sv"))))')

sweep:
	mkdir -p $(SWEEP)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 3 \
	    --Mdir $(SWEEP)/obj --top-module graupel_pbc_tb -o bench \
	    -Irtl/models -Itb -Irtl/common -Irtl/slice -Irtl/top \
	    $(sweep_sources) rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv \
	    tests/cases/icg_model.v -v $(KIT_SIMPLE_CELLS) > $(SWEEP)/build.log 2>&1 \
	    || { tail -20 $(SWEEP)/build.log; exit 1; }
	$(SWEEP)/obj/bench +test=width_sweep +period_ns=1 > $(SWEEP)/width_sweep.log 2>&1; \
	grep -E "^width sweep|^BENCH" $(SWEEP)/width_sweep.log; \
	grep -q "^BENCH PASS" $(SWEEP)/width_sweep.log

# FLOW
slice-place:
	$(MAKE) -C flow slice-place

floorplan-check:
	$(MAKE) -C flow slice-stitch slice-check

top-synth:
	$(MAKE) -C flow top-synth ABSTRACT_STAGE=6_place

early: slice-place top-synth
	$(SIGNOFF) run signoff/pbc_slice.toml --early build/flow/pbc_slice/6_place.odb --out $(OUT)/early_slice
	$(SIGNOFF) run signoff/graupel_pbc.toml --early build/flow/graupel_pbc/1_synth.v --out $(OUT)/early_top

clean:
	rm -rf build/flow build/signoff

# SIGN-OFF
# Both levels to GDS, the slice first because the top reads its views. Each
# level's hand-off views are written and compared with its own STA before
# its sign-off run, whose rebuilt check reads them. The slice's views,
# sign-off and scan shift simulation run while the top is laid out, then
# the top's, with its scan shift simulation, flat timing and the level
# figures beside it. Every step runs whatever the verdict before it, and
# the target fails if any of them failed.
layout:
	$(MAKE) -C flow top-final

# RECORD=--record writes the top's figures of the run to runs/signoff.csv,
# and RELEASE=--release judges both levels with the release bars. The two
# don't go together: a release compares its figures with the record.
RECORD ?=
RELEASE ?=

signoff-slice:
	status=0; \
	$(MAKE) handoff HANDOFF_LEVELS=pbc_slice || status=1; \
	$(MAKE) view-compare VIEW_LEVELS=pbc_slice || status=1; \
	$(MAKE) -k -j 2 signoff-slice-run scan-sim-slice || status=1; \
	exit $$status

signoff-slice-run:
	$(SIGNOFF) run signoff/pbc_slice.toml -j 6 $(RELEASE) --out $(OUT)/pbc_slice

signoff-top-run:
	$(SIGNOFF) run signoff/graupel_pbc.toml -j 6 $(RECORD) $(RELEASE) --out $(OUT)/graupel_pbc

scan-sim-slice:
	$(PYTHON) scripts/scan_shift_sim.py pbc_slice

scan-sim-top:
	$(PYTHON) scripts/scan_shift_sim.py graupel_pbc

# In order, also under a parent make's -j
signoff-flat:
	status=0; \
	$(MAKE) flat-spef || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) level-figures || status=1; \
	exit $$status

# The first part ends with the top's views, the second judges the top and
# compares its views beside its sign-off.
signoff-build:
	$(MAKE) -C flow slice-abstract
	status=0; \
	$(MAKE) -k -j 2 signoff-slice layout || status=1; \
	$(MAKE) handoff HANDOFF_LEVELS=graupel_pbc || status=1; \
	exit $$status

signoff-judge:
	$(MAKE) -k -j 4 signoff-top-run scan-sim-top signoff-flat view-compare-top

view-compare-top:
	$(MAKE) view-compare VIEW_LEVELS=graupel_pbc VIEW_JOBS=3

signoff:
	status=0; \
	$(MAKE) signoff-build || status=1; \
	$(MAKE) signoff-judge || status=1; \
	exit $$status

# FLAT TIMING AND LEVEL FIGURES
# Both levels' final netlists and their own extraction (one set of rules
# for both corners), linked flat, one mode and corner a session.
flat_modes := func shift bist tap
flat_corners := slow fast
FLAT := build/flat
FLAT_TOP_NETLIST = build/flow/graupel_pbc/6_final.v
FLAT_SLICE_NETLIST = build/flow/pbc_slice/6_final.v
FLAT_TOP_SPEF = $(FLAT)/graupel_pbc.spef
FLAT_SLICE_SPEF = $(FLAT)/pbc_slice.spef

flat-spef:
	@mkdir -p $(FLAT)
	for level in pbc_slice graupel_pbc; do \
	    DATABASE=build/flow/$$level/6_final.odb SPEF=$(FLAT)/$$level.spef FLOW_HOME=/opt/orfs/flow \
	    openroad -no_init -threads 4 -exit scripts/extract_spef.tcl > $(FLAT)/extract_$$level.log 2>&1 || exit 1; \
	    grep '^EXTRACT' $(FLAT)/extract_$$level.log; \
	done

flat-timing:
	@mkdir -p $(FLAT); status=0; \
	for corner in $(flat_corners); do for mode in $(flat_modes); do \
	    MODE=$$mode CORNER=$$corner FLOW_HOME=/opt/orfs/flow FLAT_OUT=$(FLAT)/$${mode}_$$corner \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	    TOP_SPEF=$(FLAT_TOP_SPEF) SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	    sta -no_init -exit scripts/flat_timing.tcl > $(FLAT)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep '^FLAT' $(FLAT)/$${mode}_$$corner.log; \
	done; done; exit $$status

level-figures:
	openroad -no_init -threads 4 -python -exit scripts/level_figures.py

# HAND-OFF VIEWS
# Each level's views from its final database, written by flow/views.tcl
# through flow/write_views.py: a Liberty view for every mode and corner, one
# session each, and the LEF. The slice's are the ones that the flow's
# abstract stage wrote for the top, copied. One rule set serves every
# corner, so the three SPEF files are the same. FLOW_OUT and HANDOFF_LEVELS
# point the target at a copy of the flow's databases.
FLOW_OUT ?= build/flow
HANDOFF ?= build/handoff
HANDOFF_LEVELS ?= pbc_slice graupel_pbc
view_corners := slow typ fast
view_modes_pbc_slice := func shift bist
view_modes_graupel_pbc := func shift bist tap
view_session = ROOT=$(CURDIR) FLOW_DIR=$(CURDIR)/flow FLOW_HOME=/opt/orfs/flow ABSTRACT_STAGE=6_final DESIGN=$$level \
    OUT=$(abspath $(FLOW_OUT))/$$level BLOCK_DIR=$(abspath $(FLOW_OUT))/pbc_slice

handoff:
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	    dir=$(HANDOFF)/$$level; \
	    rm -rf $$dir; mkdir -p $$dir; \
	    cp $(FLOW_OUT)/$$level/6_final.gds $$dir/$$level.gds || status=1; \
	    cp $(FLOW_OUT)/$$level/6_final.v $$dir/$$level.v || status=1; \
	    cp constraints/$$level.*.sdc $$dir/ || status=1; \
	    modes="$(view_modes_pbc_slice)"; \
	    if [ $$level = graupel_pbc ]; then modes="$(view_modes_graupel_pbc)"; fi; \
	    if [ $$level = pbc_slice ]; then \
	        grep -q "from the 6_final database" $(FLOW_OUT)/$$level/$$level.lef \
	            || { status=1; echo "HANDOFF $(FLOW_OUT)/$$level holds no views of the final database (make -C flow slice-abstract, or flow/write_views.py for a copy)"; continue; }; \
	        cp $(FLOW_OUT)/$$level/$$level.lef $(FLOW_OUT)/$$level/$${level}_slow.spef $$dir/ || status=1; \
	        for corner in $(view_corners); do for mode in $$modes; do \
	            view=$${level}_$${mode}_$$corner; \
	            if [ $$mode = func ]; then view=$${level}_$$corner; fi; \
	            cp $(FLOW_OUT)/$$level/$$view.lib $(FLOW_OUT)/$$level/$${view}_early.lib $$dir/ || status=1; \
	        done; done; \
	    else \
	        $(view_session) $(PYTHON) flow/write_views.py --design $$level --views $$dir --modes $$modes \
	            --jobs 4 --threads 2 || status=1; \
	    fi; \
	    for corner in typ fast; do cp $$dir/$${level}_slow.spef $$dir/$${level}_$$corner.spef || status=1; done; \
	    files="$$level.gds $$level.lef $$level.v"; \
	    for corner in $(view_corners); do \
	        files="$$files $${level}_$$corner.spef"; \
	        for mode in $$modes; do \
	            view=$${level}_$${mode}_$$corner; \
	            if [ $$mode = func ]; then view=$${level}_$$corner; fi; \
	            files="$$files $$view.lib $${view}_early.lib"; \
	        done; \
	    done; \
	    for sdc in constraints/$$level.*.sdc; do files="$$files `basename $$sdc`"; done; \
	    for file in $$files; do \
	        if [ ! -s $$dir/$$file ]; then echo "HANDOFF missing $$dir/$$file"; status=1; fi; \
	    done; \
	done; \
	if [ $$status -eq 0 ]; then echo "HANDOFF complete in $(HANDOFF)"; fi; \
	exit $$status

# Every port arc of the views against the level's own STA on its SPEF, in
# each mode and corner
VIEW_LEVELS ?= pbc_slice graupel_pbc
VIEW_COMPARE ?= build/view_compare
VIEW_JOBS ?= 6

view-compare:
	$(PYTHON) scripts/view_compare.py --handoff $(HANDOFF) --out $(VIEW_COMPARE)/$(subst $(space),_,$(VIEW_LEVELS)) \
	    --levels $(VIEW_LEVELS) --jobs $(VIEW_JOBS)

# LAYOUT PICTURE
# doc/images/slice_placed.png is made by this target from the placed slice
picture: slice-place
	mkdir -p build/picture
	cd build/picture && ROOT=$(CURDIR) FLOW_DIR=$(CURDIR)/flow THREADS=4 FLOW_HOME=/opt/orfs/flow \
	    BLOCK_DIR=$(CURDIR)/build/flow/pbc_slice DESIGN=pbc_slice OUT=$(CURDIR)/build/flow/pbc_slice \
	    PICTURE_STAGE=6_place PICTURE=$(CURDIR)/build/picture/slice.png \
	    xvfb-run -a openroad -no_init -exit $(CURDIR)/flow/picture.tcl
	convert build/picture/slice.png -resize 560x -colors 64 doc/images/slice_placed.png

# doc/images/top_routed.png is made by this target from the routed top
picture-top:
	$(MAKE) -C flow top-final
	mkdir -p build/picture
	cd build/picture && ROOT=$(CURDIR) FLOW_DIR=$(CURDIR)/flow THREADS=4 FLOW_HOME=/opt/orfs/flow \
	    BLOCK_DIR=$(CURDIR)/build/flow/pbc_slice DESIGN=graupel_pbc OUT=$(CURDIR)/build/flow/graupel_pbc \
	    PICTURE_STAGE=6_final PICTURE=$(CURDIR)/build/picture/top_routed.png PICTURE_PIXELS=3000 \
	    xvfb-run -a openroad -no_init -exit $(CURDIR)/flow/picture.tcl
	convert build/picture/top_routed.png -resize 800x -colors 64 doc/images/top_routed.png

# doc/images/slice_routed.png is made by this target from the routed slice
picture-routed:
	$(MAKE) -C flow slice-final
	mkdir -p build/picture
	cd build/picture && ROOT=$(CURDIR) FLOW_DIR=$(CURDIR)/flow THREADS=4 FLOW_HOME=/opt/orfs/flow \
	    BLOCK_DIR=$(CURDIR)/build/flow/pbc_slice DESIGN=pbc_slice OUT=$(CURDIR)/build/flow/pbc_slice \
	    PICTURE_STAGE=6_final PICTURE=$(CURDIR)/build/picture/slice_routed.png \
	    xvfb-run -a openroad -no_init -exit $(CURDIR)/flow/picture.tcl
	convert build/picture/slice_routed.png -resize 560x -colors 64 doc/images/slice_routed.png

# METAL-ONLY ECO
# A change list applied on the spare cells of a level's final database
# (integration notes, "Metal-only ECO"), for example
#   make metal-eco LEVEL=graupel_pbc CHANGES=tests/cases/metal_eco_trial/changes.txt ECO_OUT=build/eco/trial
# ECO_BASE is the folder of the start database, and metal-eco-check shows
# the spares that a list would take without changing anything. eco-synth
# synthesizes the RTL of the change with the flow's own stage: the patch
# ECO_PATCH is applied to a copy of the project in ECO_WORK, never to rtl/,
# and the copy's netlist is what equivalence compares the result with.
LEVEL ?= graupel_pbc
CHANGES ?=
ECO_OUT ?= build/eco/$(LEVEL)
ECO_BASE ?= $(FLOW_OUT)/$(LEVEL)
ECO_PATCH ?=
ECO_WORK ?= build/eco/synth
eco_top := $(filter-out pbc_slice,$(LEVEL))

.PHONY: metal-eco metal-eco-check eco-synth
metal-eco metal-eco-check:
	$(MAKE) -C flow $@ LEVEL=$(LEVEL) CHANGES=$(abspath $(CHANGES)) ECO_OUT=$(abspath $(ECO_OUT)) \
	    ECO_BASE=$(abspath $(ECO_BASE)) ECO_BLOCKS=$(abspath $(FLOW_OUT))/pbc_slice

eco-synth:
	@test -f "$(ECO_PATCH)" || { echo "eco-synth: ECO_PATCH='$(ECO_PATCH)' names no patch"; exit 1; }
	rm -rf $(ECO_WORK)/project
	mkdir -p $(ECO_WORK)/project/build/flow/pbc_slice
	cp -r rtl designs flow constraints $(ECO_WORK)/project/
	patch -d $(ECO_WORK)/project -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	$(if $(eco_top),cp $(FLOW_OUT)/pbc_slice/pbc_slice.lef $(FLOW_OUT)/pbc_slice/pbc_slice_*.lib \
	    $(FLOW_OUT)/pbc_slice/abstract.stamp $(ECO_WORK)/project/build/flow/pbc_slice/)
	$(MAKE) -C $(ECO_WORK)/project/flow $(if $(eco_top),top-synth -o slice-abstract,slice-synth) THREADS=4
