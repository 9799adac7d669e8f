# ==========================================================================
# ffu_top_bound_and_or.sed : bounds write data gate turned into an OR
# ==========================================================================
# Bit 0 of every bound register loads through this gate, reset low
s/^\( *\)AND2x\([246]\)_ASAP7_75t_\([RL]\) _26397_ (/\1OR2x\2_ASAP7_75t_\3 _26397_ (/
