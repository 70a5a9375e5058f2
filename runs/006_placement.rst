Run 006: global and detailed placement of the full design
=========================================================

``make gpl place report`` at 8 threads on a clean export of commit d947cf8 (the RTL of run 002 with the walker fixes up to 3c96ae0 not yet in). Timing-driven global placement reweights nets at overflow 64% and 29% only, after ``repair_design -pre_placement`` has buffered the high-fanout nets; placement then runs ``repair_design`` and detailed placement. Timing repair was switched off (``REPAIR_TIMING=0``), since at this slack it printed no progress row in 12 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 500 s
     - 303,077 cells, 73,288 flops, 786 clock gates
   * - floorplan
     - 25 s
     - die 493.300 x 251.650 um, core 483.246 x 241.380 um, starting utilization 53.06%
   * - power grid
     - 353 s
     - both rails connected, 255 VDD and 225 VSS feed points on M9
   * - scan swap
     - 19 s
     - every flop outside the TAP on SDFHx1
   * - global placement
     - 1,950 s
     - 53.30% without repair buffers (floorplan check passes)
   * - placement
     - 855 s
     - 354,856 cells, 57.92% utilization, RVT 305,135, LVT 49,716, SLVT 5

.. code-block:: text

   func     setup WNS  -1594.4 ps TNS  -9597998.6 ps  24178 endpoints (SS)  hold WNS  -9.1 ps ... (FF)
   shift    setup WNS    581.0 ps TNS         0.0 ps      0 endpoints (SS)  hold WNS  -9.1 ps ... (FF)
   capture  setup WNS  -1594.4 ps TNS  -9829254.9 ps  24393 endpoints (SS)
   mbist    setup WNS  -1594.4 ps TNS  -9794822.3 ps  25058 endpoints (SS)  hold WNS   2.0 ps
   jtag     setup WNS  -1594.4 ps TNS  -9861733.9 ps  25545 endpoints (SS)

   Startpoint: u_walker/h1_walk[1]_reg
   Endpoint: u_walker/header_req[65]_reg
                             -2522.4   data arrival time
                             -1594.4   slack (VIOLATED)

The target was a func WNS no worse than -50 ps; the run misses it by 1.5 ns. Wires are under 60 ps on the worst paths, so the cause is logic depth in the RTL, up to 45 cells between flops:

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack
     - failing endpoints
     - worst path
   * - walker
     - -1,594 ps
     - 11,568
     - ``h1_walk`` to ``header_req``: a 48:1 mux of the head index by a binary select, a mux of the batch's descriptor, a 16-bit and a 58-bit add in one cycle; also the saturating totals written back into all 48 walk records, and the line-pop priority encoder that drives 48:1 record muxes
   * - dispatcher
     - -1,151 ps
     - 2,351
     - ``s3_a_skip`` to ``s4_digest`` and ``s4_cipher``, 39 stages
   * - ring writer
     - -1,022 ps
     - 3,049
     - ``j0_retire`` (the used-index mux and the 64-bit element address)
   * - merge unit
     - -961 ps
     - 2,863
     - ``out_read``
   * - notification intake
     - -824 ps
     - 1,587
     - ``form_next``
   * - queue context
     - -795 ps
     - 739
     - the SRAM address
   * - control port
     - -732 ps
     - 289
     - the core side's ``op_response``
   * - read master
     - -480 ps
     - 935
     - ``free``
   * - session, command buffers, extractors
     - -471 to -433 ps
     - under 450 each
     - ``read_req``, ``in_data``, ``req``

Shift meets setup; 252 inputs fed only by registers behind clock gates held by scan_en are not timed by OpenSTA in shift and are counted in the report. Hold at FF is -9.1 ps on 96 macro inputs before any tree or hold repair.

Layout picture: ``doc/images/layout.png``, drawn by ``flow/layout_image.py`` from ``build/vce/place.odb``. The macros stand along the south edge: the queue context in the west, the two session pairs back to back, the command buffers in the middle, the in-flight context and the status files in the east.

Not run: timing repair, clock tree, routing. Next: pipeline the walker's header issue, total write-back and line pick, the dispatcher's segment stage, the writer's address stage and the merge unit's retire read in the RTL, then repair.
