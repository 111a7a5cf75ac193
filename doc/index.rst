Melodica-NR
===========

Melodica-NR is a wavelet-domain denoiser for the 12-bit luma stream of a camera ISP, built in ASAP7
at 1.06 GHz. The top level, ``melodica_nr``, splits each row into four stripes and hands each to a
hardened partition, ``stripe_denoiser``, which transforms its stripe over two levels, shrinks every
detail coefficient with a small network, and rebuilds it.

.. toctree::
   :maxdepth: 2

   specification
   interface
   partition
   design_review
   integration
