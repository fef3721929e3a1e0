Scan enable without a buffer tree
=================================

The first global routing of the clock-tree database reported one signal net
of degree 7,942:

.. code-block:: text

   [INFO GRT-0002] Maximum degree: 7942

The net was ``scan_enable``, driven straight from its port to the SCE pin
of every scan flop. Placement buffered the ports and repaired fanout, slew
and capacitance with the functional constraints read, and those hold
``test_mode``, ``scan_enable`` and ``mbist_mode`` constant by case analysis.
Both ``buffer_ports`` and ``repair_design`` leave a net under case analysis
alone, and the scan shift mode holds the enable at 1, so no mode timed it
either. The kit's fanout limit of 8 would have failed the electrical check
of sign-off, and a real shift-to-capture change could not have reached the
far flops within a cycle.

Placement now frees the three mode straps with ``unset_case_analysis``
before the ports are buffered and the design is repaired. The later stages
read the constraints afresh, so the straps keep their case values for
timing repair.

==================================  ==============  ==============
Net                                 Before          After
==================================  ==============  ==============
scan_enable loads                   7,941           buffered tree
largest signal net (not a clock)    7,941           under 100
==================================  ==============  ==============
