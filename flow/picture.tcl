# Layout picture of a placed database, drawn off screen
read_db $::env(ODB)
save_image -width 1200 -display_option {Nets/* false} -display_option {Instances/Physical/* false} $::env(PICTURE)
