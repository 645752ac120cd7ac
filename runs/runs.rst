Runs
====

Each row is one run of the flow on the full-size design, at 1.25 ns with scan
flip-flops, clock gates, 5% derates and 40 ps of setup uncertainty. Slack is
at SS with estimated parasitics after placement. The records below the table
give the cause and the fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - r01
     - eb37458
     - placement
     - -80.7
     - -21,744.5
     - not run
     - not run
     - not run
     - 18,798 (with macros)
     - 58,801
   * - r02
     - 3883a7a
     - placement
     - -67.5
     - -699.9
     - not run
     - not run
     - not run
     - 19,092 (with macros)
     - 60,816

r01: first placement at 192 registers
-------------------------------------

The first synthesis gave 52,085 cells (17,394 um2 with the macros), and the
die was sized for 51% at 238.5 x 149.0 um. Placement reported three classes of
failing path:

::

  Startpoint: lookup_tag[46] (input port clocked by core_clk)
  Endpoint: lookup_poisoned[5] (output port clocked by core_clk)
                               -80.7   slack (VIOLATED)
  Startpoint: u_checkpoint.u_row0.u_macro
  Endpoint: u_store.head[10]$_SDFFE_PP0P_
                               -78.8   slack (VIOLATED)
  Startpoint: core_reset (input port clocked by core_clk)
  Endpoint: u_poison.epoch[80]$_SDFF_PP0_
                               -62.6   slack (VIOLATED)

The checkpoint row went from the macros on the west edge through the age
compare to the store pointers on the east side in one cycle. The reset pin,
with its 625 ps budget, reached all 576 poison flip-flops. Both were fixed in
the RTL: the row is registered before the restore, and the poison array is
wiped by a registered reset as its lowest-priority clear. The lookup paths ran
through LVT repair buffers, which the SLVT swap left alone.

.. image:: r01_place.png
   :width: 600

r02: registered restore and poison wipe
---------------------------------------

With those two changes the synthesis grew to 53,401 cells, and TNS fell from
-21.7 ns to -0.7 ns. The checkpoint path is gone from the list. What remains is
the lookup (16 paths, -67.5 ps worst) and two reset paths through the drain
acceptance (-11.8 ps):

::

  Startpoint: lookup_tag[0] (input port clocked by core_clk)
  Endpoint: lookup_poisoned[0] (output port clocked by core_clk)
    440.0  440.0 v input external delay
     24.6  473.8 v input6685/Y (BUFx12f_ASAP7_75t_L)
     35.2  597.7 ^ place18956/Y (BUFx6f_ASAP7_75t_L)
     59.6  687.9 ^ place18953/Y (BUFx2_ASAP7_75t_L)
     35.7  732.7 ^ u_poison.cell14267/Y (OA33x2_ASAP7_75t_L)
     36.0  901.6 v output6802/Y (BUFx6f_ASAP7_75t_L)
                             -67.5   slack (VIOLATED)

Half of the lookup budget goes into distributing the predecoded tag over the
576 flip-flops of the array, and several of the cells on that path are still
LVT. The reset pin was taken off the drain acceptance, since a group taken in
the first reset cycle is wiped by the second. The number of registers tracked
was lowered from 192 to 160, within the accepted range, which both brings the
size nearer the planned 47,000 cells (50,351 synthesized) and shortens every
lookup tree.

.. image:: r02_place.png
   :width: 600
