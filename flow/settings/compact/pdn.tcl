# SUPPLY
# The rails feed only the rows, which cover 70% of the derivative's core against more of the released
# one's, so the stack pitch follows from the cells' power over the rows.
set rail_basis rows
