19: stronger clock buffers, stopped at the tree
===============================================

Run 18's placement with ``CTS_ROOT_BUFFER=BUFx24_ASAP7_75t_SL`` and ``CTS_BUFFERS`` of BUFx8, BUFx12f and
BUFx16f (SLVT), in place of BUFx16f and BUFx4, BUFx8, BUFx12f, with ``NUM_CORES=8``: a trial against core_clk
insertion at SS (386.0 ps in run 18), whose largest stages are the trunk's first level and its long wires.

.. code-block:: text

   run 18   balance core_free     2 buffers, mean latency  323.0 ->  369.6 ps (target  366.5)
   run 19   balance core_free     2 buffers, mean latency  349.3 ->  391.5 ps (target  383.7)

With the larger buffers the gated core registers' mean latency at SS on placement parasitics rose from
366.5 to 383.7 ps: each level's input capacitance grows with its drive, and the tree builder puts fewer,
more heavily loaded buffers on the same wires. The run was stopped after the tree, and the setting is not
taken. The next attempt at SS insertion works on the trunk's wire from the south-edge root to the middle of
the die (its first level took 72 to 82 ps in runs 14 and 15) rather than on buffer size.
