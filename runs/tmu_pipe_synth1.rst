tmu_pipe first synthesis
========================

The first synthesis of the full partition RTL (``TEXEL_LANES`` = 4) with the approved cell list, at the slow
corner, with LVT, RVT and SLVT allowed and LVT first. ``make -f flow/pipe.mk pipe-synth``.

Tool lines::

   Chip area for module '\tmu_pipe': 5575.036800
     of which used for sequential elements: 974.527200 (17.48%)
   30046 5.58E+03 cells
   level tmu_pipe (build/tmu_pipe/results/asap7/tmu_pipe/base/1_2_yosys.v)
     cells 30038, SLVT 5035 (16.8%, limit 28%), fill and taps 0
     macro fakeram7_128x64: 4
     macro fakeram7_64x28: 4
   [INFO FLW-0904] scan swap: 3342 flops to SDFH, 0 excluded, chains of 836 836 835 835

Diagnosis
---------

The partition comes out at 30,038 standard cells, 15% over the estimate of 26,000. Of these, 3,342 are
flip-flops (17% of the area), among them the 256-bit fill register at the input and the 256-bit block
register at the end of stage 7. No withdrawn cell was used, and the SLVT share is well under the limit. There
is one clock gate (ICGx2, RVT, from the wrapper).

Decision
--------

The function stays as it is and the outline follows at 52% utilisation. With the scan flops in place the
floorplan sized the core at 11,396 um2, which at the aspect ratio of 0.66 gives a partition of 133.5 x 88.8 um
in place of the estimated 129 x 85 um. The die of the top then grows to about 279 x 230 um, still 1.21:1.

.. list-table::
   :header-rows: 1

   * -
     - Estimate
     - Measured
   * - Standard cells
     - 26,000
     - 30,038
   * - Flip-flops
     -
     - 3,342
   * - Area with SRAMs (um2)
     -
     - 5,575
   * - SLVT share
     - at most 28%
     - 16.8%
   * - Partition outline (um)
     - 129 x 85
     - 133.5 x 88.8

Open points
-----------

The RTL was still being completed while this run was made. A later synthesis of the same units gave 29,783
cells and 3,341 flip-flops, and the outline moved by less than 0.2 um.
