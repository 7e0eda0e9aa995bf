proc save_stage { folder name } {
  file mkdir $folder
  write_db $folder/$::env(DESIGN_NAME)_$name.odb
  write_def $folder/$::env(DESIGN_NAME)_$name.def
  puts "stage $name saved in $folder"
}
