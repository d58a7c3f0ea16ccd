Gazelle-JRX
===========

Gazelle-JRX is a four-lane JESD204D receive link layer with RS(544,514)
decoding, built on ASAP7 at 1.125 GHz as a top level, ``gazelle_jrx``, that
holds four hardened ``jrx_lane`` partitions.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   skew_schedule
   design_review
