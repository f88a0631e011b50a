4ed2eed9b146856002d176bf7c029886219a9a7739560c9b0bd46792dbebc8d2  fill.tsv, the fill shapes of the release run 046, release 3.2 at commit 7e4cb6a, drawn by make fill on the layout that eco/base.sha256 names
