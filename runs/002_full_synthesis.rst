Run 002: full synthesis with the rebuilt walker
===============================================

The same per-unit map on the complete RTL: the rebuilt walker and read master, the merge unit and the ring writer.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``vce_walker``
     - 134,921
   * - ``vce_merge``
     - 40,860
   * - ``vce_dispatch``
     - 35,243
   * - ``vce_wr``
     - 25,126
   * - ``vce_rd``
     - 19,785
   * - ``vce_align``
     - 12,829
   * - ``vce_qctx``
     - 12,049
   * - ``vce_ntf``
     - 9,430
   * - ``vce_cmdq`` (each of two)
     - 5,529
   * - ``vce_csr``
     - 4,656
   * - ``vce_session``
     - 3,377
   * - ``vce_extract``
     - 1,120
   * - ``vce_tap``, ``vce_mbist``, synchronizers
     - 433
   * - total
     - 310,882

.. code-block:: text

   310882 5.69E+04        -        - vce
   Chip area for module '\vce': 56940.458420
       59   22.366        -        -   DFFASRHQNx1_ASAP7_75t_R
    74294 2.17E+04        -        -   DFFHQNx1_ASAP7_75t_R
      786  206.278        -        -   ICGx1_ASAP7_75t_R

The rebuilt walker is 40% smaller than the first, but the design is still 6 times the plan's estimate and over the size check's bound of 1.5 times the locked 100,000 cells. The flops explain most of it. The sizes that the plan fixes are held in flops: the descriptor pool (128 descriptors of about 110 bits), the 48 walk records (about 290 bits each), the 24-entry request FIFO (292 bits each), the per-slot next pointers, generations and join bits of 256 slots, and the per-queue indices and counters of 64 queues. Each flop also carries a load multiplexer, and each array a wide read multiplexer. The estimate of 13,700 flops did not count these arrays.

Not decided here: whether the arrays move into the SRAM macros (which would change the plan's macro list) or the planned size is corrected. The count stands as a listed miss of the size check. Standard-cell area is about 44,700 um2 before the scan swap.
