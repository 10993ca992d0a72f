# the team's tools, named only here
SYNTH := gatesyn
PNR := laypnr
VIEWER := openroad

# $(call synthesize,TOP,FILE_LIST,SDC,OUTPUT_DIR,BLACK_BOXES)
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(4)/synth.log 2>&1

# $(call synthesize_cells,TOP,CELL_LIST,LIBERTY,OUTPUT,LOG,FILES): a small module with the cells named in CELL_LIST
# barred, for a metal-only fix that can take only what the spare groups hold
synthesize_cells = $(SYNTH) --top $(1) --lib $(3) --threads 1 --same-polarity $(foreach cell,$(shell cat $(2)),--dont-use $(cell)) \
	-o $(4) $(6) > $(5) 2>&1

# $(call layout,LEVEL,SCRIPT,LOG)
layout = LEVEL=$(1) POST_ROUTE_HOOK=tools/post_route.tcl $(PNR) -exit $(2) > $(3) 2>&1

# $(call picture,LEVEL,SCRIPT,LOG); the viewer reads DEF, since it can't read the router's database
picture = LEVEL=$(1) QT_QPA_PLATFORM=offscreen $(VIEWER) -exit $(2) > $(3) 2>&1

# $(call extract,LEVEL,SCRIPT,LOG): the open extractor, on the DEF of the routed layout
EXTRACTOR := openroad
extract = LEVEL=$(1) $(EXTRACTOR) -exit $(2) > $(3) 2>&1

SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1 | head -1)
PNR_VERSION = $(shell $(PNR) -version 2>&1 | head -1)

include tools/equiv.mk

# $(call simulate,FILE_LIST,TOP,PLUSARGS,LOG): the four-state simulator, which exits 1 on an error or a failed assertion
SIM := poppy
simulate = $(SIM) sim -f $(1) --top $(2) --seed 1 $(3) > $(4) 2>&1
SIM_RANDOM_START := --two-state=random:1 --two-state-module nsb_top

# the simulator's option for a netlist on the kit's cell models, whose timing checks it leaves out
SIM_NETLIST := -nospecify
