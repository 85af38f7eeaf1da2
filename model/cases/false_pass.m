-- Model whose invariant fails, run as if it had to pass

var
  count: 0..3;

startstate begin
  count := 0;
end;

rule "count" count < 3 ==> begin
  count := count + 1;
end;

invariant "count stays below three" count < 3;
