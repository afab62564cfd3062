# four-state simulation of the release lockstep: $(call lockstep_sim,FILE_LIST,TOP,THREADS)
lockstep_sim = poppy sim +define+FUNCTIONAL --seed 1 --threads $(3) -f $(1) --top $(2)
