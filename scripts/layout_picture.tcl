# Layout picture of one database, for the README (QT_QPA_PLATFORM=offscreen openroad -no_init -exit)
read_db $::env(PICTURE_DB)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
