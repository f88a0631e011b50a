fdea8e96be2629941bc7ffe35cbf6bb8dc354472e27f5b611c71eae8c6fd56c3  fill.tsv, the fill shapes of the release run 050, release 3.3 at commit a10c6ed, drawn by make fill on the layout that eco/base.sha256 names
