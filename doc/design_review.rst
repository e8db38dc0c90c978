Design review
=============

The plan was reviewed twice from the requirements and the plan alone, by working
concrete cases through it. Each row gives the failing case, its severity, the fix
in the design, and the test or run that shows the fix holds. Bench runs are named
by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A capture register that loads on every read takes row r+1 during a
       one-cycle stall while the frozen aligner still holds r-1, so row r is
       lost and r+1 used twice.
     - serious
     - Read issue runs on L3, one level ahead of the L4 capture registers, so
       a read is made only when its capture edge is enabled.
     - ``backpressure``, ``stall_phase``
   * - R2
     - With all three alternates rejected, 48 patch reads share the reference
       group with 48 chain reads, and an 8-beat FIFO delivers 82 to 94 beats per
       slot against 97.
     - serious
     - The patch reader reads ahead into a 24-beat output FIFO whenever it has
       room, in every cycle the search leaves the group free. The cycle model
       sizes the FIFO at 24 beats.
     - ``reject_all`` (cycles per block)
   * - R3
     - With exposure order 0, 1, 2, 3, exposure 3's row lands inside alternate
       3's search, and 11 words back up against queues of a few words.
     - serious
     - Per-bank write queues, and admission on exact queue credits, so no
       queue overflows.
     - ``exposure_order``, ``workload`` (``s_axis_tready`` assertion)
   * - R4
     - A reset with ``m_axis_tready`` low reaches no register behind a closed
       clock gate, and a stage gated by its own valid never restarts.
     - serious
     - Enable registers are held at 1 in reset, flags are gated by L4 alone,
       data by L4 and the incoming valid.
     - ``reset``, four-state reset simulation
   * - R5
     - A one-block-row frame is shorter than the search lag, so two copies of
       the configuration cannot serve the three frames in flight.
     - serious
     - A three-entry frame configuration queue, and thresholds, height and
       last-row flag travel with each block.
     - ``frames``
   * - R6
     - In the first and last block rows one replicated row is read several
       times, so one bank goes 8 to 9 cycles without a free slot.
     - minor
     - The queue sizing and the admission rule cover these rows.
     - ``workload``, ``exposure_order``
   * - R7
     - A registered ``scan_en`` at a tile input would shift chain data itself
       and break case analysis in ``func``.
     - minor
     - ``clk``, ``scan_en`` and ``scan_in`` are the tile inputs that are not
       registered.
     - scan shift simulation, sign-off case analysis
   * - R8
     - A sink that waits for ``m_axis_tvalid`` before raising
       ``m_axis_tready`` deadlocks the engine.
     - minor
     - The interface requires that the sink never waits for TVALID.
     - interface document, the bench's sink
   * - R9
     - The SRAM access time with derates is 252 ps, not 240.
     - minor
     - The budget uses 252 ps, and the capture registers sit behind the SRAMs
       with the aligner in its own stage.
     - placed timing at SS
   * - R10
     - M7 is vertical and cannot carry the east-west crossings.
     - minor
     - The input and output buses cross the tile columns on the tiles' free M6
       band.
     - top global-route overflow
   * - R11
     - Four 90 um tiles and three channels leave no room for the chain strips.
     - minor
     - The top is about 225 x 410 um.
     - top floorplan, floorplan check
   * - R12
     - Capture registers, write queues and the output FIFO bring the top well
       above 16,000 cells.
     - minor
     - The plan carries about 25,000, and the first synthesis decides.
     - first synthesis, run table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With all alternates rejected and the reference row sent last in one
       image row and first in the next, 32 reference beats bring 48 words while
       the search and the patch reader leave one reference bank free, so queues
       of about 12 words overflow, and ``s_axis_tready`` did not protect them.
     - serious
     - A pair of input beats is admitted only when each bank it will write has
       a credit, one for every queue entry, so no queue can overflow. A full
       queue now costs throughput, not data, and the depths (eight and six)
       come from the cycle model's sweep of every exposure order.
     - ``exposure_order``, ``reject_all``
   * - S2
     - The top's IR-drop analysis would carry only the 66 mW of the SRAMs and
       not the eight tiles' current, so the levels could each pass while the sum
       exceeds 3%.
     - serious
     - Each tile is counted at the top with the power of its own sign-off run
       under the sustained workload, drawn at its M6 pins.
     - top sign-off ``power`` and ``ir``
   * - S3
     - A one-cycle event from L4 logic to the L3 read issue is missed when L3
       freezes one edge earlier, or taken twice when it rises on that edge.
     - serious
     - L4 to L3 events pass through a small queue whose pointers are not gated:
       push on the event and L4, pop on the take and L3.
     - ``stall_phase``, ``backpressure``
