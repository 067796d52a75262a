GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
export GATESYN EQCHECK

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version

# liberty at the SS corner: the first file sets the units, so the macro's
# nanoseconds come last
LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY := \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/fakeram_256x64.lib
export LIBERTY

# synthesis: file list, SDC, output folder
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# equivalence of a netlist with the RTL: netlist, stages, work folder, file list
PROVE_EQUAL = tools/eqcheck/run.sh

# the same for the final netlist in the own checks, on eight threads; the
# search stops at 900 s, before the checks' time-out, so that its report
# is still written
PROVE_EQUAL_FINAL = env EQUIV_THREADS=8 EQUIV_WALL_S=900 tools/eqcheck/run.sh

# compare points from the report of a proof: work folder, exit status, list
EQUIV_POINTS = python3 tools/eqcheck/points.py

# one bench run: file list, then plusargs
SIMULATE = $(POPPY) sim --threads 4 --build-threads 4 --top tb --seed 1 -f

# one run of an own check's bench, from an unknown state, netlists without
# their specify blocks: top, then file list and plusargs
SIMULATE_CHECK = $(POPPY) sim -nospecify --threads 4 --build-threads 4 --seed 1 --top

# lint of the RTL: file list
LINT = $(GATESYN) lint --rules chip --top tse --ours tb/ICGx1_ASAP7_75t_L.sv --ours tb/fakeram_256x64.sv -f

# place and route
PNR = $(LAYPNR)
export PNR

# one layout script in a session of its own: thread count, then the script
RUN_LAYOUT = $(LAYPNR) -no_splash -exit -threads

# what a stage's stamp records of the tools besides its input files
SYNTH_TOOL_FILES := tools/synth.tcl tools/tools.mk
SYNTH_TOOL_VERSION = $(GATESYN) --version
EQUIV_TOOL_FILES := tools/tools.mk tools/eqcheck/run.sh tools/eqcheck/strip_ports.py
EQUIV_TOOL_VERSION = $(GATESYN) --version; $(EQCHECK) --version
LAYOUT_TOOL_VERSION = $(LAYPNR) -version; echo $(LAYOUT_HOLD_OPTIONS)

# hold repair pads only the ends that miss the margin; by default it also
# keeps slack in hand at ends that meet it, which took about 1,000 buffers
export LAYOUT_HOLD_OPTIONS := -hold_missed_only

# layout streaming: the cells' GDS merged into a DEF by a script of the flow
STREAM_GDS = klayout -zz -r
