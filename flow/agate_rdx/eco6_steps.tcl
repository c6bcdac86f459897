# ----------------------------------------------------------------------------
# eco6_steps.tcl : agate_rdx steps ahead of the sixth ECO round's repairs
# ----------------------------------------------------------------------------

# The sixth round feeds again the clock chains of rounds 3 and 4 that cross
# a partition. It changes the clock, so a seventh round, without steps,
# repairs hold on its extraction.

source flow/agate_rdx/eco_clock_channel.tcl
