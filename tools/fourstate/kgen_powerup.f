// Power-up run of the ECO's testbench, with the block's flops and memories drawn from a pinned seed
--top kgen_tb
--top kgen_powerup_state
--timescale 1ns/1ps
--two-state=random:1
--two-state-module kgen
tests/powerup/kgen_powerup_state.sv
