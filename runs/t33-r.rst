t33-r: release rebuild of release 1.10 at commit 958753d
=======================================================

``make signoff`` ran once, uninterrupted, in a clean checkout of commit 958753d placed beside the lock, so that the
sign-off command compared it, with ``build/`` in a new, empty folder. Both grades' ``FIX`` settings are 1, so it built
all eight layouts from the RTL to GDS, the ECOs included, with their views, signed off the eight configurations at the
release bars and ran every project check of both grades. It took 153 minutes and ended with exit 0.

.. code-block:: text

   [88.8] SIGNOFF PASS hawkmoth: 31 passed; not applicable: frozen, levels, faults
   [100] SIGNOFF PASS hawkmoth_100: 31 passed; not applicable: frozen, levels, faults
   [88.8] SIGNOFF PASS hawkmoth_eco: 32 passed; not applicable: levels, faults
   [100] SIGNOFF PASS hawkmoth_eco_100: 32 passed; not applicable: levels, faults
   [88.8] SIGNOFF PASS hawkmoth_fix: 32 passed; not applicable: levels, faults
   [100] SIGNOFF PASS hawkmoth_fix_100: 32 passed; not applicable: levels, faults
   [88.8] SIGNOFF PASS hawkmoth_eco_fix: 32 passed; not applicable: levels, faults
   [100] SIGNOFF PASS hawkmoth_eco_fix_100: 32 passed; not applicable: levels, faults

The commit holds the inputs that run t32-r did not run together: the bench case of frames of 44 one-pixel lines with a
read sampled at a known ``pclk`` edge (commit 6948c53) and the models' hold guard band of 40 ps at both grades (commit
18ea4da). It also holds ``eco/retired/``, which no rule reads. Sign-off's bench, coverage, mutant and gate-level
checks ran on the new bench case in all eight configurations, and gate-level simulation passed on the synthesized and
final netlists of each (22 items in the base configurations, 24 in the others).

Every project check of both grades passed, each bad case failing as it must: among them the scan shift and reset
checks, the memory clock checks, the read-port search (635 pairs, longest read wait 9 cycles, release 1.9's rule
refused), the floorplan, final, spare, strap, mask, endpoint and ECO checks, the revisions' bench (71 runs at each
grade), the memory word case, the SPEF check, the context check of all eight view sets and their parent layouts.

Layouts
-------

The eight final DEFs and final netlists equal those of run t32-r, and so those of run t32-a, compared with ``cmp`` on
the whole files. The GDS files were not compared. A script outside the tree read the 320 figures that the documents take from the
layouts, views and sign-off reports, in this build and in run t32-r's: 317 are equal, the mutant figures differ (below),
the reset sweep's is made by CI and not by ``make signoff``, and the marker layer ``areaid.diode`` of 0x03 reads the same
in both builds (it differs from 0x01's at 88.8 MHz and not at 100 MHz). The bench's run time is not among them.

Views in a chip's context
-------------------------

All eight view sets passed the context check at the slow, typical and fast corners in both modes, with the hold guard
band of 40 ps at both grades, and the context timed with the models met every port budget. Worst figures over the four
sets of each grade:

.. list-table::
   :header-rows: 1

   * - figure
     - 88.8 MHz
     - 100 MHz
   * - worst optimism (limit 10 ps)
     - 2.1 ps, ``tap_rgb[10]`` setup, slow, functional
     - 2.2 ps, ``reg_rdata[12]`` min, slow, functional
   * - worst pessimism
     - 42.3 ps, ``layer_argb[80]`` hold, slow, functional
     - 42.4 ps, ``reg_addr[10]`` hold, slow, functional
   * - smallest slack with the models
     - +0.0848 ns, ``reg_wdata[4]`` hold, fast (0x02)
     - +0.1100 ns, ``reg_wdata[14]`` hold, fast (0x01)
   * - largest hold difference with the band added back (40 ps more optimistic)
     - 36.4 ps, ``layer_argb[9]``, slow, functional
     - 18.2 ps, ``layer_argb[42]``, slow, functional
   * - largest setup pessimism
     - 37.7 ps, ``layer_argb[9]``, slow, functional
     - 20.6 ps, ``layer_argb[42]``, slow, functional (0x02)

The last two rows are read from the context check's tables in ``build/context/``; the band is added to each model hold
check as a constant, so the model's hold slack without it is the tabled slack plus 40 ps.

Every parent layout passed: 283 of 283 pins routed, 122 of 122 strap pins reached, no router or antenna violation.

Mutants and bench time
----------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - mutants caught, all and control
     - survivors
     - sign-off's bench on the RTL
   * - ``hawkmoth``, ``hawkmoth_100``
     - 29/30, 19/20
     - ``return_out_valid`` never reset; ``hm_sram`` read gate without ``!rst_n`` (control)
     - 32.0 s, 33.4 s
   * - ``hawkmoth_eco``, ``hawkmoth_eco_100``
     - 29/30, 19/20
     - ``return_out_valid`` never reset; ``read_fetch_held`` never reset (control)
     - 30.6 s, 29.6 s
   * - ``hawkmoth_fix``, ``hawkmoth_fix_100``
     - 29/30, 20/20
     - ``return_out_valid`` never reset
     - 48.5 s, 42.5 s
   * - ``hawkmoth_eco_fix``, ``hawkmoth_eco_fix_100``
     - 29/30, 20/20
     - ``return_out_valid`` never reset
     - 29.3 s, 33.6 s

In 0x01, the two read-port mutants that survived run t32-r's check, ``pending_short`` stuck at 0 and a bit of
``read_waited`` inverted, are caught by the case of commit 6948c53. The bench's run time is over sign-off's guidance of 40 s in 0x03 at both
grades. The run times depend on the load of the machine, which ran both grades side by side.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 0x01
     - 0x02
     - 0x03
     - 0x04
   * - setup slack at ss, functional, 88.8 / 100 MHz (ns)
     - +0.815 / +0.737
     - +0.808 / +0.738
     - +0.813 / +0.737
     - +0.803 / +0.735
   * - setup slack at ss, scan shift, 88.8 / 100 MHz (ns)
     - +1.380 / +1.767
     - +1.380 / +1.766
     - +1.372 / +1.764
     - +1.371 / +1.766
   * - hold slack at ff, 88.8 / 100 MHz (ns)
     - +0.085 / +0.081
     - +0.076 / +0.091
     - +0.083 / +0.083
     - +0.075 / +0.091
   * - workload power at tt, 88.8 / 100 MHz (mW)
     - 79.31 / 88.95
     - 79.39 / 89.04
     - 79.33 / 88.95
     - 79.41 / 89.05
   * - cells at synthesis
     - 33,258
     - 33,490
     - 33,222
     - 33,498
   * - cells added or moved on the start, sign-off, 88.8 / 100 MHz
     -
     - 0 / 0
     - 42 / 38
     - 0 / 0

Not run: the reset sweep is not part of ``make signoff``; it runs in CI. The sign-off record ``signoff.csv`` was not
written again, since its rows come from run t32-a, whose layouts this run gives byte for byte.
