# M7, M8 and M9 straps every 16.2 um (three M6 pitches) in place of 21.6 um, so
# that no cell lies more than 8.1 um from an M9 strap of either net
set mesh_pitch_in_m6 3
