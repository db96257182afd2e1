# Simulator command lines of the project's own checks, included after tools.mk
# Each check writes its argument file (sources and plusargs) and puts its path in place of {files}.

# Netlists run from an unknown state on the kit's cell models, with their timing blocks off
SCAN_SHIFT_SIM = $(POPPY) sim -nospecify --top scan_shift_tb -f {files}
RESET_X_NETLIST_SIM = $(POPPY) sim -nospecify --top reset_x_tb -f {files}

# The RTL runs in four states too
RESET_X_RTL_SIM = $(POPPY) sim --top reset_x_tb -f {files}

# Freeze check: the RTL and the synthesized netlist, four threads each, and synthesis of a patched RTL copy
FREEZE_RTL_SIM = $(POPPY) sim --threads 4 --top freeze_tb -f {files}
FREEZE_NETLIST_SIM = $(POPPY) sim -nospecify --threads 4 --top freeze_tb -f {files}
FREEZE_SYNTH = $(SYNTH_CMD) {out} 4 $(LANES) $(FUNC_SDC) {files}

# Register port alone for its skew check: registers keep their names and polarity, and no clock gates, so every
# enable stays on a flop's data input where the check puts its delays
REGS_SKEW_SYNTH = $(GATESYN) --top kl_regs -G LANES=$(LANES) $(patsubst %,--lib %,$(EQCHECK_LIB_FILES)) \
	--dont-use "SDF*" --dont-use "DFFHQx4_ASAP7_75t_*" --dont-use "*xp*_ASAP7*" --registers keep --same-polarity \
	--reset rst_n --reset cfg_rst_n --period 708 --threads 4 -o {out}/kl_regs.v {files}
REGS_SKEW_SIM = $(POPPY) sim -nospecify --top kl_regs_skew_tb -f {files}
