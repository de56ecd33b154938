Integration notes
=================

The emulator ASIC carries four ``lc_top`` blocks. Each is a hardened block
with its own four ``lc_slice`` instances inside, delivered as GDS, LEF,
Liberty (slow and fast), a netlist, SPEF and the SDC of each mode. This page
lists what the chip level must provide and what it can rely on.

Straps and clocks
-----------------

Tie ``cfg_block_id`` differently on each of the four blocks (0 to 3). The
Gaussian generators fold it into their seeds, so blocks that share a host seed
still add independent noise. The strap is timed as a ``clk_core`` input, but
it must not change while the block runs.

``clk_core``, ``clk_bus`` and ``clk_reg`` are asynchronous to one another and
each must run while its reset is asserted, because every reset is
synchronized on its own clock before use. In scan shift all three run at
100 MHz from their own ports.

Resets
------

The three resets are independent. A core reset keeps the factor and target
memories but clears the profile-valid maps and the loaded map, so after it
every sample passes unchanged until the host commits targets again or issues
``REFIT_CMD`` for each pair whose target the memory still holds. The register
port survives a core reset and answers accesses during it with ``reg_err``.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - outside the block
   * - link sums ``lnkN_*``
     - north
     - clk_core
     - input delay 376 ps
   * - impaired samples ``impN_*``
     - south
     - clk_core
     - output delay 470 ps
   * - neighbour bus ``nbr_in``, ``nbr_out``
     - west, east
     - clk_bus
     - 450 ps each way
   * - register port ``reg_*``
     - north
     - clk_reg
     - 4 ns each way
   * - scan
     - north
     - each chain's clock
     - half the shift period each way

Every port is timed with a BUFx2_ASAP7_75t_L driver and a 10 fF load. Port
delays count from the mean clock arrival at the block's registers, so the chip
level must balance its clock to that insertion delay, which the block's
Liberty gives.

Bus bit k of ``nbr_in`` and ``nbr_out`` sits at the same height on the west and
east edges, so neighbouring blocks abut bit for bit.

Power
-----

The block's power grid tops out in an M8 and M9 mesh. The static drop budget
is 1.7% of the supply for the top and 0.3% for each slice (split so after
the slice measured 0.16%), with the top fed at
points on its M9 straps on a 50 um grid per rail. The chip's bumps must give
at least that density of feed points over the block.
