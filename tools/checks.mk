LAYOUT_SCRIPT_THREADS := 4

# scripts that read a DEF, kept out of tools.mk because every layout stage
# hashes that file and would run again
LAYOUT_SCRIPT_CMD = laypnr -threads $(LAYOUT_SCRIPT_THREADS) -no_init -no_splash -exit
