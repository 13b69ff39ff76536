s/^library (ascoli_mlsd_slow)/library (ascoli_mlsd_fast)/
