# the project's own layout checks, in the layout tool on its own databases
CHECK_THREADS := 2
RUN_CHECK = nice $(LAYOUT) -no_init -no_splash -threads $(CHECK_THREADS) -exit

# the clock figures, the read-back of the hand-off views and the pictures, in OpenROAD on the DEF (see README.rst)
RUN_OPEN_CHECK = nice openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
RUN_PICTURE = QT_QPA_PLATFORM=offscreen nice openroad -no_init -no_splash -exit
