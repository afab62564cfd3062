# four-state simulation of the reset check: $(call xprop_sim,FILE_LIST,TOP)
xprop_sim = poppy sim +define+FUNCTIONAL --seed 1 -f $(1) --top $(2)
