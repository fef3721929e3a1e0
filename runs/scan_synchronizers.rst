Scan chains and synchronizers
=============================

The first stitching cut the core_clk flops into seven vertical strips and
ran each strip from south to north, with no regard to the synchronizers.
A stage of a synchronizer could then end a chain or be followed by an
unrelated flop. Its output then has a second load besides the next stage,
and the crossing check of sign-off rejects the synchronizer after layout.

The stitching now treats a synchronizer as one unit. A flop named ``*sync*``
whose output drives exactly one D pin, that of another ``*sync*`` flop, is
followed in its chain by that flop and nothing else. Units are sorted by
name before they are sorted by location, so that equal locations keep one
order, and the order of every chain is written to
``build/flow/reports/scan_chains.txt``.

.. code-block:: text

   stitch: 8168 core_clk and 157 hclk scan flops
   stitch: 6 synchronizer stages kept behind their first stage
   stitch: chain 0 has 1167 flops
   stitch: chain 6 has 1166 flops
   stitch: chain 7 has 157 flops

The six stages are the first stages of the five ``icic_sync`` instances of
the register file and of the core reset synchronizer. The floorplan check
finds the same stages in the placed database, through any buffers, and
fails when a stage's scan output reaches anything but its own next stage or
reaches a port. ``make check-floorplan-fault`` moves ``scan_out[7]`` onto a
first stage and expects that failure.

Check results
-------------

==========================================  ==============  ==============
Check                                       Before          After
==========================================  ==============  ==============
chains 0 to 6 on core_clk, balanced         pass            pass
chain 7 on hclk alone                       pass            pass
synchronizer stages kept together           not checked     pass, 6 stages
chain ending on a first stage (fault)       not checked     fails, as it must
==========================================  ==============  ==============
