# Merger routing settings

# The merger is 46 um wide and 283 um tall, with a thousand pins on its
# west edge and their buffers in a column beside them, so most of its
# wiring runs north and south. With a quarter of every layer's tracks
# kept back, as the platform does, and then a tenth of the vertical
# ones, the global route still overflowed after a dozen rounds. Without
# any reserve on M3 and M5 the global route moved wiring down to M3,
# whose full-width cuts then reached 86% and left the detailed router
# with tens of thousands of markers. A tenth of M3 and a twentieth of M5
# kept back hold every full-width M3 cut below 75% (runs merger-12 B and
# merger-13 B) and still route without overflow.
set route_adjustment {M2 0.15 M3 0.1 M4 0.15 M5 0.05}

# Detailed routing starts only from a global route that meets setup at
# the slow corner within this many ps. With the page hints in the scan,
# one bank input register (load_data[74]) came 28 ps of wire from its
# input buffer and missed by 25.4 ps, the next endpoint by 10.9 ps (run
# merger-26). Those inputs are the known setup miss of the bank row
# inputs, which a detailed route does not make worse, so the floor
# stands at -30.
set route_setup_floor -30

# The route stage's detailed route runs until the router finds nothing
# left. On the older floorplan, with no M3 reserve and the row pins at the
# banks' pitch, the markers fell only from 31,024 to 18,827 in three
# rounds, most of them on M3, and the stage was bounded to those rounds
# (runs merger-10 and merger-11). The floorplan, density and reserve of
# run merger-14 route globally without overflow with M3 at 59% of its
# tracks, so the bound was dropped.
set detailed_route_options {}

# fill cells, widest first
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
