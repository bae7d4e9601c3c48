# extraction by the kit's rules, handed to the timer without a list of couplings
extract_parasitics -for_timing
