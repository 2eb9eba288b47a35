Base settings against the released base
=======================================

``make settings`` runs ``scripts/check_base_settings.sh``, which compares the base's clock and
floorplan settings with ``scripts/base_settings.ref``. The reference was written by
``scripts/base_settings_reference.sh 0a135fe``, the commit whose RTL, constraints and flow
run f15 built (release 1.4), and holds:

- the sha256 of the six ``sdc/*.sdc`` files and of the 20 stage scripts in ``flow/`` that enter
  the base's floorplan, global placement, placement and tree stage hashes, and the list of
  ``sdc/*.sdc`` files, which enter the floorplan stage by a wildcard;
- the text of the sections ``# floorplan`` and ``# placement`` of ``flow/config.mk`` and
  ``# clock tree`` of ``flow/config_route.mk``, cut as the stage hashes cut them.

The check reads neither git nor the tag. ``make ci`` runs it as the step ``settings``, before the
two configurations.

Fail: a copy of the working tree under ``/var/cache/bisha_dpd/work_ci/settings_fail/`` with
``HOLD_SLACK_MARGIN`` set from 15 to 12 in the clock tree section of ``flow/config_route.mk``;
the script exited 1 (``make settings`` exited 2 on the same change against release 1.3's
reference):

.. code-block:: text

   FAIL settings: flow/config_route.mk section 'clock tree' differs from 0a135fe:
     - export HOLD_SLACK_MARGIN      = 15
     + export HOLD_SLACK_MARGIN      = 12
   SETTINGS FAIL: 1 of the base's clock and floorplan settings differ from 0a135fe

Pass: the working tree, the script exited 0:

.. code-block:: text

   SETTINGS PASS: the base's clock and floorplan settings (26 files, 3 sections) are those of 0a135fe
