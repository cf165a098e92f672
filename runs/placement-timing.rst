Top placement at 909 ps: long paths fixed in the RTL
====================================================

Both levels were first placed with the complete RTL at the slow corner, with
scan flops, clock gates, 5% OCV derates and 27 ps uncertainty, ideal clocks.
The lane met setup (+4.1 ps). The top missed by 677 ps, with 74 ns of negative
slack, which is far outside the 45 ps (5% of the period) allowed at placement.

Cause
-----

The worst paths were all in the top's RTL, not in the floorplan:

.. code-block:: text

   u_recon.win_data[31] -> u_hash.u_recon_generator.block_hash[0][8]        -677.2 ps
   u_dispatcher.held_x[5] -> clock gate of the round slots                  -293.2 ps
   u_recon.win_data -> u_lane1/win_data (across the channel)                -229.3 ps
   u_merge.res_valid of a lane -> res_ready of a lane                       -210.0 ps
   u_hash.u_recon_generator.string_slot[0] -> u_string_table addr_in[10]    -189.4 ps
   rec_valid -> u_recon.win_data (enable of 128 flops)                      -177.2 ps
   u_core_synchronizer -> u_merge.u_output_fifo.count[3]                    -161.2 ps

The hash generator computed a beat's CRCs, selected the accumulator column,
shifted and accumulated in one cycle. The reconstruction port fed logic with
no flop at the pins. The core reset left its synchronizer for every register
of the top. The merge passed the lanes' valid straight back to their ready
across the channel, which also breaks the lane's own port budget.

Fixes
-----

- Hash generator: a stage registers the CRCs of each beat before the
  accumulate, and the carry of the first segment is stored already shifted,
  so the accumulate is one XOR. The inserted slot's hash is held in a register.
- Reconstruction port: ``rec_valid``, ``rec_data`` and ``rec_ready`` each see
  one flop beside the pins. A beat is copied once for each pair of facing lanes
  and once for the hash generator. A beat now takes four cycles.
- Reset: six registered copies of the core reset, one a unit, and a second
  synchronizer that gates only ``res_valid``. The top leaves reset three cycles
  after ``core_rst_n`` rises, as the lanes already did.
- Dispatcher: a check stage registers the range check and vector bits ahead of
  the round slots, and the budget comparisons are prepared a step ahead.
- Channel: commands, current pixels and the merge's ready to the lanes leave
  registers beside the channel.
- Lane: the 16x16 SAD is kept as two partial sums added in the cost stage, and
  the cost adders are carry-select.

Every change was followed by the exact cases of the model, which matched word
for word, and by both testbenches.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - RTL
     - WNS
     - TNS
     - hold
     - cells after synthesis
   * - top
     - before
     - -677.2 ps
     - -74,309 ps
     - +17.0 ps
     - 15,051
   * - top
     - after
     - -16.3 to +36.8 ps
     - -33.9 to 0 ps
     - +7.9 ps
     - 16,989
   * - lane
     - before
     - +4.1 ps
     - 0
     -
     - 14,713
   * - lane
     - after
     - +15.8 ps
     - 0
     - +5.3 ps
     - 14,949

The top's figure moved by 40 to 80 ps between placements of the same RTL when
only the floorplan scripts or the lane's timing view changed, so its last few
picoseconds are placement noise. What remains is the round-slot enable of the
dispatcher (about 350 ps of logic and 300 ps of wire to the spread enables)
and ``rec_data`` into its port flops, which are spread along the west edge
beside the hash-table column.

Not checked at this stage: clock tree, routing and hold at the fast corner.
