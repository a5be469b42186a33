# the stock flow and its hooks run in the place-and-route program
PNR_EXE ?= laypnr
export OPENROAD_EXE := $(shell command -v $(PNR_EXE))
