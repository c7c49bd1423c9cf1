# Gates of the SET_BUSY change on release 1.8's top, one connection a line:
# instance, pin and the net it joins. A net that does not exist is made.
#
# The settings pending register's next state loses its set_req term: the
# o22ai's A1 leaves the inverted set_req and is tied low. SET_BUSY gains
# core_held: the o21a that forms its complement takes NOR(set_pending,
# core_held) in place of the inverted set_pending on B1. A spare NAND2
# forms its own copy of core_held from the inverted soft_rst and the
# synchronized lock, because the NAND2_1 that drives core_held today misses
# the slew limit with the wire to the spares.
_04329_            A1  spare_regs_lo
spare_regs_nand2_2 A   _01985_
spare_regs_nand2_2 B   u_clkrst.u_sync_lock.stage[1]
spare_regs_nand2_2 Y   u_regs.eco_core_held
spare_regs_nor2_0  A   u_regs.set_pending
spare_regs_nor2_0  B   u_regs.eco_core_held
spare_regs_nor2_0  Y   u_regs.eco_busy_n
_03944_            B1  u_regs.eco_busy_n
