.. ---------------------------------------------------------------
.. index.rst                   Contents of the block documents
.. ---------------------------------------------------------------

==========================
Frigatebird-RSMP documents
==========================

``rsmp_top`` is the media-stretch resampler of a web-press print-engine
controller, built on ASAP7 at 1.06 GHz. Its documents are listed below.

.. toctree::
   :maxdepth: 1

   specification
   interface
   test_plan
   integration
   design_review
   release_notes
