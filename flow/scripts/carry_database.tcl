# A revision's copy of a level that it leaves unchanged: the base database,
# written again as the revision's own DEF.
read_db $::env(CARRY_ODB)
write_def $::env(CARRY_DEF)
