Power tables of release 1.1
===========================

``query_tile.tsv`` and ``alfalfa_knn.tsv`` were written by ``make check-power`` (checks/power_breakdown.py) from
sign-off's power reports of the release 1.1 run, ``make release`` on a fresh clone of commit ``5db0586``, and are
not edited by hand. ``make check-power`` compares each new breakdown with them, unit by unit and class by class.
The tables of release 1.0 stay in runs/power_1.0.
