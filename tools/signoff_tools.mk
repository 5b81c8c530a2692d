# Simulator commands of the project's own sign-off checks

# {files}, {top} and {seed} are filled in by the check that runs the command.
SIM_RTL_COMMAND := $(POPPY) sim -f {files} --top {top} --seed {seed} --threads 4
SIM_GATE_COMMAND := $(POPPY) sim -f {files} --top {top} --seed {seed} --threads 4 -nospecify

# Timer for the flat timing and clock tree scripts, which take OpenROAD's commands
TIMER_COMMAND := $(LAYPNR) -no_init -exit
