.. ============================================================================
.. index.rst : contents of the TXEQ documents
.. ============================================================================

===============
TXEQ documents
===============

TXEQ is a 16-chain transmit equalizer with least-squares update, built in
ASAP7 as a lane partition placed four times under a top level.

.. toctree::
   :maxdepth: 1

   specification
   interface
   solver
   verification
   integration
   design_review
   checks
