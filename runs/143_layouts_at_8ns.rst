Layouts at 8.0 ns
=================

These runs take the flow measures of the plan (section The 125 MHz grade) through the clock tree and then through
routing and both ECO stages, on the RTL of release 1.5 (``35fff52``) with the vector clock at 8.0 ns, the
floorplan and macro places of release 1.5 and freshly stitched chains. Each trial was judged at the post-tree
repair on the global route's estimate with ``make path-classes PATH_PARASITICS=global_routing``, and only the last
went on to routing. The flow ran at 4 threads, 8 in the routing stages.

Trials at the clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - worst (ns)
     - reading
   * - 0
     - none (run 141)
     - -0.044
     - decision loop, behind a 0.685 ns SRAM hold delay cell at the first load of ``V``
   * - 1
     - SRAM hold pad at the SRAM pin where it has more setup slack; two-port macro clock pins on their branch net
     - -0.089
     - decision loop +0.348; prefetch read data -0.089, as the balancing gave the macro pin three buf_4 stages
       (launch 1.914 ns)
   * - 2
     - as 1, with the macro pins barred from balancing stages
     - +0.200
     - the tree builder gave the macro pins leaves of its own; prefetch read data +0.200, decision loop +0.620,
       macro clock pin slew up to 0.165 ns, sink spread 0.469 ns
   * - 3
     - SRAM hold pad as 1; macro leaf beside the branch buffer, from the same net (``feecf62``)
     - +0.248
     - every class at +0.248 or better (table)

Trial 3 by class, slow, global-route estimate (ns), against run 141:

==================================  ========  ========
class                               run 141   trial 3
==================================  ========  ========
decision loop into ``V``            -0.044    +0.303
decision into the replay address    +0.008    +0.636
decision into the prefetch pointer  +0.165    +0.508
prefetch read data                  +0.073    +0.248
capture read data                   +0.078    +0.279
compare unit into ``V``             +0.498    +0.729
replay read data into ``V``         +0.663    +0.715
clock gate enables                  +0.652    +0.895
SRAM inputs                         +0.511    +0.802
timing-set read data                +0.893    +0.948
edge codes                          +2.850    +2.988
==================================  ========  ========

The SRAM hold repair placed 548 delay cells (522 in trial 1, 466 in release 1.3). The clock-tree report gives each
two-port macro's clock pin 0.25 ns ahead of its read registers (under 0.02 ns in release 1.5) and the vector
clock's sinks 1.404 to 1.868 ns after the tree (spread 0.464 ns).

Routing and ECO stages
----------------------

Trial 3 went on through global and detailed routing, the routing ECO, the sign-off ECO and the hold ECO
(``make hold-eco``, 4 minutes for the stages from the clock tree on). Setup at slow and hold at fast, from each
stage's own report (the flow's extraction after routing; the hold ECO's start is timed on the sign-off's parasitics):

======================================  ==========  ===========  ==========================
stage                                   setup slow  hold fast    release 1.3 (setup, hold)
======================================  ==========  ===========  ==========================
post-tree repair (global route est.)    +0.248      +0.021       +0.253, +0.023
global route                            +0.249      -0.025       +0.288, +0.007
detailed route                          -0.185      -0.042       -0.105, -0.034
routing ECO                             +0.047      +0.021       +0.052, +0.024
sign-off ECO (after)                    +0.205      +0.020       +0.178, +0.020
hold ECO start (sign-off parasitics)    +0.273      -0.010       +0.272, -0.000
hold ECO (after)                        +0.205      +0.038       +0.177, +0.040
======================================  ==========  ===========  ==========================

Global routing left one track of overflow on one edge, by the register bridge; detailed routing and the antenna
check ended clean. The final block holds 27,787 standard cells besides the 1,057 spares and their 288 tie cells
(``make cell-report``), against the bound of 29,000.
