# Tool commands and versions, included by the top-level Makefile

# versions the flow was last run with (printed by each tool's --version)
SYNTH_VERSION = gatesyn 0.19.0 source=058d8684d804 build=rules
PNR_VERSION = 0.25.0 laypnr source=a6fef608b6be
SIM_VERSION = poppy 2026-12-14 3b6340a265dc
EQUIV_VERSION = eqcheck 0.14.0 source=38f893b5e77d checker=44eafcd0906e

# synthesis: gatesyn runs tools/synth.tcl with the level as its argument
SYNTH_RUN = gatesyn tools/synth.tcl

# place and route: laypnr runs one Tcl script of OpenROAD commands and exits
PNR_RUN = laypnr -no_init -no_splash -exit

# simulation: poppy compiles and runs at once, four-state
SIM_RUN = poppy sim

# gate-level checks: one thread each, because every run also forks a helper process and takes only
# seconds
SIM_CHECK_RUN = $(SIM_RUN) --threads 1 --build-threads 1

# equivalence: writes the eqcheck job for a level and a netlist, then runs it
EQUIV_RUN = tools/equiv/run.sh

# register-paired comparison of two top netlists, which lists the registers that differ
EQUIV_DIFF_RUN = tools/equiv/diff.sh
