# four-state simulation of a file list: $(call SIMULATE,FILES.f,TOP,SEED)
SIMULATOR := poppy
SIMULATION_THREADS := 4
SIMULATE = nice $(SIMULATOR) sim --threads $(SIMULATION_THREADS) -f $(1) --top $(2) --seed $(3)
