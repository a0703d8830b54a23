# Commands of the project's own checks that name the team's tools
#
# Included by the top Makefile next to checks/checks.mk.

# Four-state simulator, timing checks off: FILES, --top TOP, then plusargs
CHECK_SIM = poppy sim -nospecify --threads 4

# Layout database written out as a netlist for the scan check
CHECK_LAYOUT = $(PNR_EXE) -no_init -exit -threads 4
