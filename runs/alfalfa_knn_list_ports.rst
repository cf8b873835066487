Top level at K = 20: list port paths and routing
================================================

The first top on the frozen ``K`` = 20 tile (49.896 x 89.910 um, die 370.872 x 305.910 um) missed the slow
corner after routing by 21.1 ps, with 491.5 ps of negative slack. Every failing path ran between the list
pins on the north edge and the list output registers, in both directions::

    Startpoint: list_ready (input port clocked by clk)
    Endpoint: u_list_out.list_data[80]$_DFFE_PP_
                                    -21.06   slack (VIOLATED)
    Startpoint: u_list_out.list_data[64]$_DFFE_PP_
    Endpoint: list_data[64] (output port clocked by clk)
                                    -14.59   slack (VIOLATED)

The register of the second path stood at (153.1, 48.3) um, beside the keep-out, 250 um from its pin at the top
edge. The spine is placed at its own low fill (14%), which spreads its logic over the whole spine, so nothing
kept the list registers near their pins. The repair then strung thirteen buffers up the channel beside the
spine, because the fence kept them out of the spine itself (360 ps from register to pin).

Three changes were made to the placement:

* The list output registers are fenced into a strip at the north end of the spine, as tall as their area
  needs at the spine's fill (20 um). Their port paths still cross tile (2,2), about 110 um, which is what the
  pin side costs.
* Both fences come off after global placement and stitching, so that the repair's buffers stand on the paths
  that they serve.
* Both fences are inclusive. With an exclusive strip the spine's north-west corner was left empty, and the
  plain gap there measured 12.1 um, over the 12 um channel (12.2 um in the CI placement). With other spine
  logic allowed into the strip, the widest plain gap is the 11.3 um channel itself.

Global routing first reduced every layer by 0.25 and left a few gcells over their reduced capacity, all on
one row along an M8 strap over tiles (0,1) and (1,1), where the via stacks to the tiles' M5 straps leave one
M6 track. The detailed router cleared them, but the flow should hand it a route without overflow. At 0.15
one edge stayed over, and at 0.10 none did. The route after repair is now a full one, since the incremental
pass over the repaired nets brought the overflow back.

.. list-table::
   :header-rows: 1

   * - run
     - placement setup / hold (ps)
     - routed setup (ps)
     - routed TNS (ps)
     - fast hold (ps)
     - overflow
     - widest plain gap (um)
   * - first run
     - -42.0 / -9.1
     - -21.1
     - -491.5
     - +7.8
     - 4 edges
     - 11.3
   * - exclusive list strip of 30 um, fences off for repair
     - +67.1 / +3.8
     - +49.7
     - 0
     - +8.4
     - not read
     - 12.1
   * - strip of 20 um from its area, both fences inclusive
     - +73.5 / -6.7
     - +54.0
     - 0
     - +10.3
     - 3 edges
     - 11.5
   * - as above, on the rebuilt tile, reduction 0.10, full route after repair
     - +73.1 / -7.7
     - +82.5
     - 0
     - +8.7
     - 0
     - 11.3

Hold at placement is not yet repaired, which the clock tree stage does.
