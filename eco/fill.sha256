1696b47b5e6d526ae8d5221c4163f3376952db35829e748eb6fe9ce960764aa9  fill.tsv, the fill shapes of the release run 053, release 3.4 at commit 8d15775 and of the release run 054, release 3.5 at commit dc8c5e3, drawn by make fill on the layout that eco/base.sha256 names
