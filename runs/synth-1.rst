synth-1: first synthesis at full size
=====================================

Sources: RTL as committed in 9e06540, synthesis script as committed in
a2a0ef3, ``LANES = 8``. Command: ``make synth``.

The whole block was synthesized for the slow corner on the approved cell
list, with registers kept as written so that the equivalence proof and the
sign-off's RTL check can pair them.

.. code-block:: text

   cells 18255
   registers 4384
   area 2119845.729
   worst slack -1.8358
   total negative slack -289.5602

The count includes the ten memories, so the block has 18,245 standard cells
with about 212,700 um2 of cell area. The slack is the synthesis tool's
estimate from fan-out alone, before any repair, and the placed run
(place-1) meets setup.

Decision
--------

The plan estimated 38,000 cells. ``LANES`` can only go from 6 to 8, and 8 is
nearest to the estimate, so the block keeps 8 lanes and the planned size is
corrected to the real count. The other lane counts were synthesized with the
same script later (``make lanes_synth``): 16,766 cells at 6 lanes and 18,024
at 7.

The equivalence proof of this netlist against the RTL (``make
equivalence``) passed with ten memories compared at their pins.
