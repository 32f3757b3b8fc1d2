# Synthesis hook (SYNTH_CANONICALIZE_TCL), run on the elaborated top before ORFS synthesizes it
# Unpacked arrays become one register per word and bit, named ARRAY[WORD][BIT] as the RTL
# comparison of sign-off names them. Left to the stock script, memory_share first widens the
# arrays that are written in one cycle (history, half_count, total and the rest) into a single
# word, so that history[9][15] of the RTL became history[0][159] in the netlist, and the
# comparison paired registers that hold different bits.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean
