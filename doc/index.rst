Alyara-CFE
==========

Alyara-CFE is the four-port IEEE 1722 camera-stream capture front end, built in ASAP7 at a
1.0625 GHz core clock. Start with the specification. Take the interface as the reference for the
testbench and for firmware, and the integration notes for placing the block in the chip.

.. toctree::
   :maxdepth: 2

   spec
   interface
   protocol_models
   design_review
   integration
