# simulator command lines; each takes its sources from a file list (-f) and its top from --top
SIM_RTL ?= poppy sim --threads 1 --seed 1
SIM_GATE ?= poppy sim --threads 1 --seed 1 -nospecify
