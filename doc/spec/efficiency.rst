Cluster-finding efficiency
==========================

The efficiency and resolution figures of both variants are measured with the
reference model on simulated electromagnetic showers. Every image holds one
particle (or one pi0 pair) and noise in all 1,080 crystals, and it is processed
by the same cluster finder that judges the RTL, so the figures include every
rounding of the positions and every effect of the merging rules.

Shower model
------------

A shower deposits its energy with a transverse profile of two exponentials in
the distance r from the impact point, in crystal widths:

   f(r) = a exp(-r / r1) / (2 pi r1^2) + (1 - a) exp(-r / r2) / (2 pi r2^2)

The profile is integrated over every crystal of a 7x7 block around the impact,
on an 8x8 grid of sample points per crystal. Energy outside the block is lost.
A shower that hits a crystal centre leaves 64 % of its energy in that crystal.

.. list-table:: Shower and readout parameters
   :header-rows: 1

   * - Parameter
     - Value
   * - core fraction a
     - 0.8
   * - core radius r1
     - 0.2 crystal
   * - halo radius r2
     - 0.8 crystal
   * - energy unit
     - 2 MeV count (500 counts per GeV)
   * - stochastic term
     - 2 % / sqrt(E / GeV), applied per crystal to its mean deposit
   * - noise
     - Gaussian, 1.5 counts r.m.s. in every crystal
   * - digitization
     - rounded to counts, limited to 0 to 8191, saturation flag at 8191
   * - time
     - 3 for every crystal of 10 counts or more, uniform 0 to 7 below
   * - random seed
     - 20261220 (Python ``random.Random``)

Registers and matching
----------------------

All samples use ``seed_threshold`` 100 (200 MeV), ``time_window`` 1,
``strip_limit`` 4 and ``pair_threshold`` 250 (500 MeV), except the sample
marked L = 0, which sets ``strip_limit`` to 0.

A particle is found when a cluster lies within 1.5 crystals of its reference
position in both eta and phi (phi taken across the seam). The reference
position is the impact point, except for the bremsstrahlung sample. The nearest such
cluster is matched, and in a pi0 event the harder photon is matched first and
the softer one may not reuse its cluster. Cluster positions are the eta and phi
positions of the record divided by 16. Energy resolution is the r.m.s. of
Ec / E - 1 over the matched particles, with Ec the unsaturated cluster energy,
and the mean of the same quantity is the energy response. Position resolution
is the r.m.s. of the position error in crystal widths.

Samples
-------

.. list-table::
   :header-rows: 1

   * - Sample
     - Generation
   * - single shower
     - 1 to 16 GeV, uniform. Eta uniform from 0.5 to 28.5, phi uniform over the ring.
   * - shower on a column edge
     - as above, with the impact on the boundary of two columns, so that two
       crystals share the peak (the plateau case of the merging rules)
   * - brem electron across the seam
     - 4 to 16 GeV. A fraction of 0.2 to 0.6 is radiated as two photons
       (shares 0.3 to 0.7 of it), each 1 to 4 crystals away in phi on one side
       of the electron. The electron hits phi 0 to 1.5 with the photons
       towards column 35, or phi 34.5 to 36 with the photons towards column 0.
       Eta is uniform from 2 to 27, and each deposit gets an eta jitter of 0.1
       r.m.s. The reference position is the energy-weighted mean of the
       deposits, and the reference energy is the electron's energy before it
       radiates.
   * - pi0 photon
     - pi0 of 2 to 10 GeV, split 0.2 to 0.8 between two photons 2 to 5
       crystals apart in a random direction, eta 3 to 26. Each photon is a
       particle.

Results
-------

Run with the model of commit 39e1768 (the model has not changed since) with
``PYTHONPATH=model python3 -m l1calo.efficiency`` (about three minutes on one
core). Each sample has 2,000 events.

.. list-table::
   :header-rows: 1

   * - Sample
     - Variant
     - Particles
     - Efficiency
     - Energy response
     - Energy resolution
     - Eta resolution
     - Phi resolution
   * - single shower
     - E
     - 2000
     - 1.000
     - -0.061
     - 0.063
     - 0.072
     - 0.054
   * - single shower
     - N
     - 2000
     - 1.000
     - -0.085
     - 0.086
     - 0.069
     - 0.070
   * - shower on a column edge
     - E
     - 2000
     - 1.000
     - -0.063
     - 0.064
     - 0.072
     - 0.009
   * - shower on a column edge
     - N
     - 2000
     - 1.000
     - -0.094
     - 0.094
     - 0.070
     - 0.060
   * - brem electron across the seam
     - E
     - 2000
     - 0.960
     - -0.301
     - 0.345
     - 0.113
     - 0.792
   * - brem electron across the seam, L = 0
     - E
     - 2000
     - 0.958
     - -0.364
     - 0.385
     - 0.117
     - 0.847
   * - brem electron across the seam
     - N
     - 2000
     - 0.946
     - -0.364
     - 0.389
     - 0.112
     - 0.836
   * - pi0 photon
     - N
     - 4000
     - 0.992
     - -0.081
     - 0.095
     - 0.088
     - 0.085

In 98.3 % of the pi0 events both photons are found as separate clusters, and
in 97.3 % the pair count is at least 2.

Observations
------------

A single shower is always found. The energy response of -6 % in variant E and
-9 % in variant N is the part of the shower outside the window. Variant E
gains its extra 2 to 3 % from strips, which take in the outer halo and also
noise, because a strip of noise is added whenever it happens to be lower than
the one before.

A shower on a column edge gives a plateau of two equal crystals. The two
candidates are adjacent, so they merge and the survivor keeps its own 3x3
window. In variant N this costs 0.9 % of the energy against a centred shower.
In variant E the strip on the far side recovers the lost column, and the phi
position of the edge showers is then almost exact because the window is
symmetric about the impact.

Strip merging recovers only part of the bremsstrahlung. A photon more than
about two crystals from the electron forms its own local maximum, so its
strips rise again and no strip is added past it. It then gives a separate
cluster, and the matched cluster lacks its energy. Strips improve the response
from -0.364 to -0.301. The efficiency of about 96 % is set by events whose
energy splits into two clusters on either side of the energy-weighted mean,
each more than 1.5 crystals from it.

These figures were not compared with a full detector simulation, and the
shower model has no longitudinal fluctuations, no material in front of the
calorimeter and no pile-up.
