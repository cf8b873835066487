Power tables of release 2.0
===========================

``query_tile.tsv`` and ``alfalfa_knn.tsv`` were written by ``make check-power`` (checks/power_breakdown.py) from
sign-off's power reports of the recording run of release 2.0 at 938 ps (``make -j 2 signoff
SIGNOFF_FLAGS=--record`` on commit ``a9242a4``), whose power figures the release run on a fresh clone of
``22df542`` repeated. They are not edited by hand. The derivative K16's ``make check-power`` compares its
breakdown with them, unit by unit and class by class.
