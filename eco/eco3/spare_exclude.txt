# Spares that ECO 3 may not claim, one a line, with the reason
spare_g137_inv_0    # no access point to Y under the held wires (router, DRT-0073)
spare_g079_inv_1    # no access point to Y under the held wires (router, DRT-0073)
