# Gate-level benches of the project's checks: four states, no timing, the kit's functional
# models. The command ends in the option that names the bench's top module, which follows it.
GATE_SIM = $(SIM) sim -nospecify +define+FUNCTIONAL --top

# unit benches: four states; the command ends in the option that names the bench's top module
UNIT_SIM = $(SIM) sim --top
