# Link edge, memory BIST mode

# BIST runs on the functional clocks, and no case analysis holds the BIST select in either mode
source [file join [file dirname [info script]] func.sdc]
