=====================
Gomera-LSU documents
=====================

Gomera-LSU is a radiation-tolerant triple-lockstep RV32E microcontroller in
IHP SG13G2 at 133 MHz, with a voted load-store unit and EDAC caches.

.. toctree::
   :maxdepth: 2

   specification
   interface
   units
   design_review
   integration
   pinout
   release
