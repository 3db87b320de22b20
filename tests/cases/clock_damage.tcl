# Deliberate damage for the clock report's own test: the apb_clk port is cut from its tree.
[[ord::get_db_block] findBTerm apb_clk] disconnect
