# SYNTHESIS
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_TOOL_FILES = $(SYNTH_SCRIPT) tools/tools.mk

# synth_run: netlist, report folder, stage folder, constraints, sources
synth_run = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5)

# synth_summary: log; the line that gives the estimated slack
synth_summary = grep -h "FLOW-040" $(1) || true

# PLACE AND ROUTE
PNR = laypnr
PNR_THREADS = 4
PNR_ROUTE_THREADS = 4
PNR_TOOL_FILES = tools/tools.mk

# Hold repair adds buffers only where a path misses the margin, and pads no
# path that already meets it
PNR_HOLD_REPAIR_OPTIONS = -hold_missed_only

# pnr_run: script, log
pnr_run = $(PNR) -exit -no_splash -threads $(PNR_THREADS) $(1) > $(2) 2>&1

# CLOCK NET EXTRACTION
# The hold ECO times the clock nets on the extraction that sign-off runs,
# which is OpenROAD's, from the routed DEF.
CLOCK_RC = openroad
CLOCK_RC_TOOL_FILES = tools/tools.mk

# clock_rc_run: script, log
clock_rc_run = $(CLOCK_RC) -exit -no_splash -threads $(PNR_THREADS) $(1) > $(2) 2>&1

# EQUIVALENCE
EQUIV_SCRIPT = tools/eqcheck/run.sh
EQUIV_TOOL_FILES = $(EQUIV_SCRIPT) tools/eqcheck/strip_ports.py tools/eqcheck/netlist.tcl tools/tools.mk

# equiv_netlist: layout database, netlist
equiv_netlist = LAYOUT_DB=$(1) LAYOUT_NETLIST=$(2) $(PNR) -exit -no_splash tools/eqcheck/netlist.tcl > $(2).log 2>&1

# equiv_run: work folder, netlist, synthesis stages, sources
equiv_run = bash $(EQUIV_SCRIPT) $(1) $(2) $(3) $(4)

# equiv_summary: log; the verdict line
equiv_summary = grep -h "Verdict" $(1) | tail -n 1 || true

# SIMULATION
SIM = poppy
