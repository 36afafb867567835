# Spares that ECO 2 may not claim, one a line, with the reason
spare_g137_inv_0    # no access point to Y under the held wires (router, DRT-0073)
