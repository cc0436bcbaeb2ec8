Partition placement on the first netlist
========================================

The first placement of ``binner_partition`` ran on the synthesis of commit
435cb89 (14,866 standard cells), at 4 threads, through the floorplan and
placement stages of ``flow/partition``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 100.764 x 129.600 um (aspect 1.286)
   * - utilization at the floorplan
     - 51.99% (cells and macros), 52.40% with taps
   * - setup at the slow corner, ideal clock, estimated wires
     - WNS +91.6 ps, TNS 0
   * - setup by the sign-off-aimed forecast (crosstalk counted)
     - WNS -110.3 ps, TNS -3.7 ns
   * - hold, ideal clock
     - -6.5 ps, spine inputs with a 0 ps minimum delay
   * - scan
     - four chains of 1,079 flip-flops

The plain placement timing met the target of -59 ps with room, but the
forecast of the sign-off timing did not, and its worst paths were all the
input FIFO's pop feeding the writer:

::

   -110.3  depth 20  u_input.read_pointer[0] -> u_writer.write_first
    -80    depth 18  u_input.input_word[141] -> u_writer.write_bin[*], walking

The pop path decoded the head word's bin rectangle into the partition's
64-bit local mask and searched it for the first bin in the same cycle as the
FIFO's read multiplexer. The RTL was changed (commit 388308a) so that the
writer pops the next word while it selects the last bin of the walk before,
registers the local mask, and starts the walk from that register. The cost
is one cycle of turnaround when the closing triangle covers the lowest
nonempty bin, which stays within the limit (11 of 16).
