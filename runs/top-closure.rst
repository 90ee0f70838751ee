Top closure by class
====================

The whole sign-off of 9257597 failed the top on port-register skew and left
it open on the engine view's minimum period, two slew pins on the north port
nets, DRC at the engine's own vias, IR drop and the level check. Flat timing
failed on the balance of ``core_clk`` between the top's registers and the
engines'. Each trial below is a top build (``make final-top THREADS=8``) on
the engine of the trial named, in a clone of its own.

Engine clock pins against the boundary registers
------------------------------------------------

The engine views gave the top's tree the insertion of the engine's latest
register as the clock-tree path of ``core_clk`` (265.2 ps at SS on the a2
engine), while the engine's 133 port registers average 221.4 ps and all its
14,599 registers 231.7 ps. The tree therefore clocked the engines' registers
early against the top's, and flat timing read 84.3 ps between the group
means at SS. After the views are written, one timing session a corner now
measures the mean insertion of the port registers
(``scripts/boundary_insertion.tcl``) and sets the view's clock-tree path to
it (``scripts/clock_tree_path.py``). On the a4 engine (213.7 ps at SS, 137.4
ps at FF) flat timing read a balance of 27.4 ps at SS and 13.7 ps at FF,
within 37.0 ps.

Timing of the routed repair
---------------------------

The routed top's repair extracted with the layout tool's own extractor and
read the port budgets before its parasitics. On the a4 top it ended at +3.4
ps of setup, and the final report with sign-off's extraction read -13.3 ps,
on the input ``m_axis_tready`` to the collector's clock gates. The clock
arrivals differed by about 38 ps between the two extractions, and the port
delays follow the mean clock arrival as it stands when the SDC is read. The
repair now writes the layout as DEF in each round, extracts it as the final
step does and sign-off does, and reads the SDC again after the parasitics.

North port slew
---------------

The north stream and AXI4-Lite pins lie about 150 um from their spine cells,
over the north middle engine. A rule that gave every north port net three
times the M7 width, from global routing on, was tried on the a6 engine. The
routed repair then left six pins over 160 ps, ``m_axis_tdata[111]`` at 210.0
ps and ``axil_clk_out`` at 306.4 ps, where the layout of 9257597 had two at
182.0 ps and 163.9 ps. The wider wires carried more capacitance than the
drivers gained in resistance, and the rule was taken out again.

Results of f703ffd
------------------

The whole sign-off of f703ffd (runs/signoff-whole.rst) read:

.. list-table::
   :header-rows: 1

   * - class
     - 9257597
     - f703ffd
   * - min_period at the engine view
     - -3.5 ps
     - met
   * - functional setup at SS, hold at FF
     - +16.7 ps, +16.1 ps
     - +20.8 ps, +12.0 ps
   * - shift-mode setup at SS
     - met
     - -118.1 ps on ``scan_en``
   * - port-register skew at SS
     - 41.5 ps (fails 37.0)
     - 31.6 ps
   * - pins over 160 ps at SS
     - 2, worst 182.0 ps
     - 4, worst 259.2 ps at ``axil_clk_out``
   * - DRC
     - 15,097 M4.W.3 and 46 M4.S.2
     - 46 M4.S.2
   * - flat core_clk balance at SS, FF
     - 84.3 ps, 50.1 ps
     - 12.7 ps, 13.7 ps
   * - flat ``axil_clk_out`` offset at SS
     - 58.2 ps
     - 122.2 ps (fails 74.1)

The port-register skew closed with the engine views' clock-tree path, which
moved the whole tree. Re-hanging the late port registers on earlier tree
nets after the tree was built was tried in a test session on the routed top
of 3bb564b and dropped, because at the placement estimates the collector's
registers lay within the window and the lateness appeared only after
routing.

The shift-mode miss is new. The spine's ``scan_en`` distribution is a chain
of about 26 buffers, most of them the repair's own rebuffering, which the
repairs after the tree build with ``scan_en`` released in functional mode,
and no repair times the shift mode. It was not fixed. The forwarded clock
``axil_clk_out`` reached 259.2 ps of slew at its pin and arrives 122 ps after
the ``axil_clk`` registers; its cause was not traced.
