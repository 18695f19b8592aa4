# Link tile, memory BIST mode

# The memories and their BIST are at the top, so the tile runs its functional timing
source [file join [file dirname [info script]] func.sdc]
