Helmsley-P2P
============

Helmsley-P2P is the translating peer-to-peer engine behind one x16 root port of the server I/O die, in
ASAP7 at 1.1 GHz, as one flat level ``helmsley_p2p``.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
