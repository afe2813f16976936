# Layout tool for zblend_pair

PAIR_THREADS ?= 6

# laypnr runs the pair's OpenROAD scripts and the flat timing
PAIR_PNR = laypnr -exit -no_splash -threads $(PAIR_THREADS)
