# settings of the top's functional ECO (flow/functional_eco.tcl)

# scan enable nets take the new registers up to the tree's fanout plus this many
export ECO_ENABLE_EXTRA = 0

# rounds of repair on the extracted routes after the first route, while setup or hold fails
export ECO_ROUNDS = 2

# the released wires that the held route frees where they pass over the new cells, within this margin in
# nm, on the layers of the cells' pins
export ECO_HOLD_MARGIN_NM = 0
export ECO_FREE_LAYERS = M1 V1 M2

# sinks of a leaf of the clock tree at most, as the project's clock check allows
export ECO_LEAF_SINKS = 64
