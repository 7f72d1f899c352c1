# Spare cells that the metal-only stage may not use, with the reason
spare_11_00_mux2  # X lies under five kept met1 wires on the release 1.5 ECO layout, where the router left 3 violations
