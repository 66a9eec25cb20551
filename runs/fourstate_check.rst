Four-state reset check
======================

``make fourstate`` simulates ``cme_top`` in Icarus Verilog with every flop
starting at X, all inputs at known values and ``host_ready`` low, asserts all
resets for the 32 ns minimum and then samples the control outputs for 400
core cycles. ``grpN_ready`` must be 0 during a reset and known afterwards,
``host_valid`` must be 0 from the second core edge of the core reset and known
afterwards, and ``host_data`` must be known while ``host_valid[0]`` is high.

.. code-block:: text

   $ tests/fourstate/run.sh
   FOURSTATE PASS  skip_reset=none  2790 samples

   $ tests/fourstate/run.sh +skip_reset=core
      37.500 ns  ERROR  host_valid is xx after reset
   FOURSTATE FAIL  skip_reset=core  401 errors in 2766 samples

Leaving out the core reset makes the check fail, as it should. Leaving out
one group reset passes, because the core reset also clears the group side of
each FIFO. ``host_ready`` is held low because Icarus takes the else branch of
an ``if`` on X: with ``host_ready`` high the host port loads from the empty
FIFO in every cycle and hides a missing reset. The run takes about 6 s and is
part of ``make ci``.
