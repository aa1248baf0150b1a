Release 1.0
===========

Release 1.0 is built and judged by two runs on a clean checkout of the release commit, into an empty build folder:

.. code-block:: text

   make signoff THREADS=8
   signoff run --release -j 8 -D build=build signoff/track_group.toml --out build/release/track_group
   signoff run --release -j 8 -D build=build signoff/track_formatter.toml --out build/release/track_formatter

Their results are not recorded at the release commit itself, since they come from it. They are added to this record
in the commit that follows.
