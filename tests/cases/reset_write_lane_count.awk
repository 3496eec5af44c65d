# Give the bench a lane count of the delay file other than the part's

{ sub(/\+delay_file_lanes=[0-9]+/, "+delay_file_lanes=" lanes) }
{ print }
