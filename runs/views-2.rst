views-2: the hand-off views of route-5 and their checks
=======================================================

The views were built from the final layout of route-5 and checked with::

    make views VIEWS_THREADS=8
    make views-checks VIEWS_THREADS=4

Every check passed except the hand-off constraints at FF, which were then split into one file a corner.

Constraints for both corners
----------------------------

The hand-off SDC was written in one session with SS and FF loaded, so each port budget named the one register
clock pin whose arrival lay nearest the mean at both corners together. At SS it gave every port slack of the
project's constraints within 0.36 ps, but at FF 108 input hold slacks differed by 1.2 to 1.3 ps::

    FAIL  108 port slacks differ by more than 1.0 ps:
    cap_tdata[0] min: 38.4 against 37.1 ps
    cap_tdata[5] min: 29.3 against 28.1 ps

The hand-off constraints were therefore 1.3 ps optimistic on input hold at FF. Sign-off and the project's
constraints choose the pin with one corner loaded. On views-1 (route-3) the same gap had stayed under 1 ps, so the
check passed there by chance.

One file a corner
-----------------

``make views`` now writes ``ivanhoe_tre_ss.sdc`` and ``ivanhoe_tre_ff.sdc``, each in a session with only its
corner loaded, as the timing models are. The views check looks at both files.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - one file for both corners
     - one file a corner
   * - views against the layout and the pin order (``scripts/check_views.py``)
     - 22 passed, 0 failed
     - 23 passed, 0 failed
   * - model arcs against flat timing, 1,152 arcs a corner, 3 ps tolerance
     - largest gap 0.64 ps (SS), 0.29 ps (FF)
     - unchanged
   * - hand-off constraints against the project's, 388 port slacks, 1 ps tolerance, SS
     - pass, largest gap 0.36 ps
     - pass, largest gap 0.01 ps
   * - the same at FF
     - fail, 108 over 1 ps, largest 1.3 ps
     - pass, largest gap 0.45 ps
   * - worst port slack at SS, setup and hold
     - +37.1 ps (``res_ready``) / +38.6 ps (``cfg_wdata[2]``)
     - +36.8 / +38.6 ps
   * - worst port slack at FF, setup and hold
     - +172.2 / +9.3 ps
     - +171.9 / +9.3 ps

The model arc ``clk_core`` to ``res_valid`` spans 408.4 to 770.3 ps at SS and 263.4 to 423.6 ps at FF.

Bad views
---------

Each was made by ``make views-check-bad`` from the good views and had to fail, and did:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - failing lines
   * - pin ``cap_tdata[0]`` moved by 0.864 um along its edge in the LEF
     - LEF pin shapes against the DEF, pin positions against the pin order, GDS pin shapes and GDS labels
   * - a 10 um square on M8 in the GDS
     - GDS has a shape on M8
   * - an obstruction on M8 in the LEF
     - LEF has an obstruction on M8
   * - one setup arc of the SS model changed by 10 ps
     - 1 arc over 3 ps, largest gap 10.05 ps
   * - the SS constraints without their reference pins
     - 386 port slacks differ by more than 1 ps

Not run here: no top-level flow read the views, since the project has no top level.
