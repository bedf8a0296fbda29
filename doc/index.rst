shaoyang-dms
============

shaoyang-dms is the neural demosaic engine of a camera ISP, built in ASAP7 for a 1.125 GHz core clock. Eight mirrored partitions on a central spine run a small U-Net over raw Bayer tiles and return 10-bit RGB. The specification describes the design as a whole. The interface and the network arithmetic are the contract that the RTL, the reference model and the testbench share.

.. toctree::
   :maxdepth: 1

   spec
   interface
   network
   model
   bus_plan
   integration
   design_review
   release
