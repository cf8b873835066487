Top supply grid at the tile centers
===================================

With the M5-to-M8 via stacks held to eight rows (see `Top-level sign-off`), the top's static drop read 2.33%
on VDD and 2.43% on VSS, over its 2.0% share. The drop map showed where it went. Sign-off takes each tile's
current at the tile's center line, on every one of its nine M5 straps of each rail, and those straps are
0.12 um wide, so 3.9 ohm/um. On ``u_tile_4`` the VDD strap at x = 337.56 um carried 0.83 mA to that line at
y = 51.44 um, 0.52 mA from the stack 3.3 um above it and 0.31 mA from the one 6.4 um below. That is about
7 mV of the 16.3 mV in M5 alone, between the M8 straps and the tile's center. The stacks themselves, at
0.3 mA and about 3 ohm, took 1 mV.

The M8 straps now run in VDD and VSS pairs, on a tenth of the 101.52 um row pitch (10.152 um), with 1.0 um
between the two straps of a pair. That is the LEF's spacing for long M8 wires, and the router found 34 M8
spacing markers at 0.4 um. The pairs are placed so that each tile row's center line lies midway in one, so
both rails have a stack 1.3 um from it. There are about as many stacks as before (30 straps a rail for 31),
and the routing stayed clean.

That brought VDD to 1.80% and VSS to 2.00% (14.0 mV at ``u_tile_10``). On that tile the nearest VSS stacks
now carried three quarters of each strap's current over 1.2 um of M5, about 2 mV, so the rest was in M8 and
M9 and at the bump points. M9 is thin (0.4 ohm a square in sign-off), and each bump was a single 1.6 um point
on one strap. A bump at a 40 um pitch lands on a pad of about 16 um, which meets its own M9 strap along 16 um
and no strap of the other rail, since those start 9.2 um from its center. The configuration now gives each
bump as nine points along its strap, 1.8 um apart, under that pad. Its positions and pitch are unchanged.
With the pads, the drop is 1.49% (10.5 mV at ``u_tile_4``) and 1.35% (9.4 mV at ``u_tile_0``). Adding the
tile's own 0.22%, the sum is 1.7%, against the requirements' 3%.

A bump array that also covers the die's east and north strips for VDD (80 points, single points) gave 1.68% on
VDD and left VSS at 2.00%, so the array stayed as it was.

.. list-table::
   :header-rows: 1

   * - grid and bumps
     - VDD
     - VSS
   * - M8 straps every 5 um, alternating, one point a bump
     - 2.33% (16.3 mV, ``u_tile_4``)
     - 2.43% (17.0 mV, ``u_tile_10``)
   * - M8 pairs on the tile centers, one point a bump
     - 1.80% (12.6 mV, ``u_tile_15``)
     - 2.00% (14.0 mV, ``u_tile_10``)
   * - as above, VDD bumps over the whole die
     - 1.68% (11.7 mV, ``u_tile_12``)
     - 2.00% (14.0 mV, ``u_tile_10``)
   * - M8 pairs on the tile centers, 16 um pads
     - 1.49% (10.5 mV, ``u_tile_4``)
     - 1.35% (9.4 mV, ``u_tile_0``)

The flow's setup slack at the slow corner moved from +86.2 to +39.0 ps with the new routing, and hold at the
fast corner stayed at +9.8 ps. The floorplan checks passed.

DRC on a sample of the new layout (``signoff run ... --only drc``) ran at about four windows a minute beside
other jobs, so it was stopped after 27 of its 236 windows to start the whole run. Those 27 held no M6.W.2 and no
V7.M7.EN.1 marker.

The whole sign-off on this layout (``signoff run signoff/alfalfa_knn.toml -j 6 --record``) passed all 29 of
its checks in 43 minutes, DRC on 236 windows among them, with no marker outside the rules that stock blocks
break::

    PASS  ir           2 of 2 items passed, 834 s
    PASS  drc          3 of 3 items passed, 2595 s
    slack    setup/func/SS   0.073722 ns (at least 0), rst_n to u_regs.u_config_receive.config_radius_sq[26]
    slack    hold/func/FF    0.008149 ns (at least 0), scan_in[16] to u_regs.u_config_send.hold[9]/SI
    SIGNOFF PASS alfalfa_knn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
