/"+test=fragments",/d
