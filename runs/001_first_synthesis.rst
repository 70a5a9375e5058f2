Run 001: first synthesis
========================

The first synthesis mapped every unit on its own (``flow/synth.tcl``, the hierarchical map that gives the count by unit, RVT and LVT at SS) with the merge unit and the ring writer replaced by stubs, since their RTL came after the model checking. The plan estimated about 50,000 placed instances with about 13,700 flops.

.. code-block:: text

   351542 5.77E+04        -        - vce
   225449    29843   130013  1.7E+04 vce_walker$vce.u_walker
    95436 1.28E+04    95308 1.28E+04   vce_walker_pool$vce.u_walker.u_pool
    35243 5.76E+03    31041  5157.15 vce_dispatch$vce.u_dispatch
    33046 4.38E+03    33046 4.38E+03 vce_rd$vce.u_rd
    15783 2.07E+03    15778 2.07E+03 vce_align$vce.u_align
    12049  3002.34    11608 1.44E+03 vce_qctx$vce.u_qctx
     9334  1448.29     9206 1.41E+03 vce_ntf$vce.u_ntf
    68617    2E+04        -        -   DFFHQNx1_ASAP7_75t_R

The count is seven times the plan's estimate and 3.5 times the locked planned size of 100,000 cells, and it has 68,617 flops against the estimate of 13,700. The walker is two thirds of it. Its pool was a 128-entry array searched by tag with two read ports and a walk record written from two lanes, so every entry and every record bit carried wide write and read multiplexers.

Decision: the walker and the read master were rebuilt around 30 line slots written straight from the R beat, 8 reserve entries for the oldest walk and one shared walk engine (run 002). SLOTS stays 256. The other units were kept.
