Run f2: supply check on the floorplan
=====================================

The power grid step ends with a connectivity check of both supplies. Its
first run failed on VDD::

    [WARNING PSM-0038] Unconnected shape on net VDD at (712.765um, 26.240um) - (713.220um, 26.680um), layer: Metal1.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The shapes were the supply pins of tie cells, which the floorplan step places
beside their loads before any cell stands on a row, so they lie off the
followpins. The grid itself was complete: with ``-floorplanning`` the check
passes on both nets, and it still fails when the SRAM straps are left out, as
a trial without the macro grid showed (``PSM-0038`` on the macros' Metal4
``VDD!`` pins).

Fix: the floorplan and the CI check on the globally placed database judge the
grid and the macros with ``-floorplanning``. The check on the detailed
placement judges every cell.
