# Tools of the project's own checks (scripts/owncheck.mk)

# OpenROAD Tcl scripts run in the layout tool, which reads its own databases
OWNCHECK_TCL := laypnr -no_init -no_splash -threads 4 -exit

# Gate-level and RTL benches, in four states
OWNCHECK_SIM := tools/poppy_check.sh

# Hold repair in the layout tool names each buffer it inserts holdN, in
# placement, after the clock tree and after global routing alike
OWNCHECK_HOLD_NAMES := ^hold[0-9]+$$
