-- Model too large to finish within a short limit

var
  count: 0..2000000000;

startstate begin
  count := 0;
end;

rule "count" count < 2000000000 ==> begin
  count := count + 1;
end;
