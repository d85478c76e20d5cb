# simulator command of the scan shift and power-on checks (tests/checks.mk)
SIM_THREADS ?= 4

# $(call four_state_sim,TOP,FILES,PLUSARGS,LOG) compiles and runs a bench with
# every register starting unknown. Kit cell models run without their specify
# blocks, at zero delay.
four_state_sim = poppy sim --top $(1) --threads $(SIM_THREADS) -nospecify -D BSE_TOP=$(DESIGN) $(2) $(3) > $(4) 2>&1
